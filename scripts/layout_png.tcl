# ------------------------------------------------------------------------------
#  layout_png.tcl  Small PNG picture of a placed database
# ------------------------------------------------------------------------------

# Usage: openroad -no_splash -exit layout_png.tcl with LAYOUT_DB, LAYOUT_PNG
# and optionally LAYOUT_WIDTH (pixels) in the environment. The GUI's own
# save_image cannot write files in this build, so the picture is drawn here.

set db_file    $::env(LAYOUT_DB)
set png_file   $::env(LAYOUT_PNG)
set width      [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]

read_db $db_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Colours
set colour(background) "\x10\x10\x18"
set colour(row)        "\x1c\x1c\x26"
set colour(hard)       "\x50\x20\x20"
set colour(soft)       "\x30\x30\x50"
set colour(station)    "\x2e\x5e\x8a"
set colour(sram)       "\x8a\x6a\x2e"
set colour(pin)        "\xe0\xe0\x40"
set colour(cell)       "\x40\xb0\x60"
set colour(sequential) "\xd0\x60\xd0"
set colour(buffer)     "\x60\xc0\xe0"
set colour(tap)        "\x26\x26\x32"
set colour(strap)      "\x3a\x3a\x3a"

# ------------------------------------------------------------------------------
#  Raster
# ------------------------------------------------------------------------------

set blank [string repeat $colour(background) $width]
set image [lrepeat $height $blank]

proc fill {x1 y1 x2 y2 pixel} {
    upvar image image scale scale width width height height die die
    set px1 [expr {max(0, int(($x1 - [$die xMin]) * $scale))}]
    set px2 [expr {min($width - 1, int(($x2 - [$die xMin]) * $scale))}]
    set py1 [expr {max(0, int(($y1 - [$die yMin]) * $scale))}]
    set py2 [expr {min($height - 1, int(($y2 - [$die yMin]) * $scale))}]
    if {$px2 < $px1 || $py2 < $py1} {
        return
    }
    set span [string repeat $pixel [expr {$px2 - $px1 + 1}]]
    for {set py $py1} {$py <= $py2} {incr py} {
        set row [expr {$height - 1 - $py}]
        set line [lindex $image $row]
        lset image $row [string replace $line [expr {3 * $px1}] \
            [expr {3 * $px2 + 2}] $span]
    }
}

proc outline {box pixel} {
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    upvar scale scale
    set line [expr {1.0 / $scale}]
    uplevel [list fill $x1 $y1 $x2 [expr {$y1 + $line}] $pixel]
    uplevel [list fill $x1 [expr {$y2 - $line}] $x2 $y2 $pixel]
    uplevel [list fill $x1 $y1 [expr {$x1 + $line}] $y2 $pixel]
    uplevel [list fill [expr {$x2 - $line}] $y1 $x2 $y2 $pixel]
}

# ------------------------------------------------------------------------------
#  Layers of the picture
# ------------------------------------------------------------------------------

foreach row [$block getRows] {
    set box [$row getBBox]
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour(row)
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour($kind)
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            if {[[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            fill [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $colour(strap)
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind [expr {[$master getName] eq "spc_station" ? "station" : "sram"}]
        fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour($kind)
        outline $box $colour(background)
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind sequential
    } elseif {[string match "*buf*" [$master getName]]} {
        set kind buffer
    } else {
        set kind cell
    }
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour($kind)
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set grow [expr {2.0 / $scale}]
            fill [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                 [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] $colour(pin)
        }
    }
}

# ------------------------------------------------------------------------------
#  PNG
# ------------------------------------------------------------------------------

proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw {}
foreach line $image {
    append raw "\x00" $line
}
set header [binary format IIccccc $width $height 8 2 0 0 0]
set png "\x89PNG\r\n\x1a\n"
append png [chunk IHDR $header]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND {}]

set channel [open $png_file wb]
puts -nonewline $channel $png
close $channel
puts "layout_png: wrote $png_file (${width}x$height)"
