# ==============================================================================
# hold_buffers.tcl  hold buffer area as a share of cell area
# ==============================================================================
# Run by openroad on a copy of one level's final database.

proc verdict {word text} {
  puts "own-hold-buffers $::level: $word, $text"
  exit [expr {$word eq "FAIL"}]
}

set level [expr {[info exists ::env(OWN_LEVEL)] ? $::env(OWN_LEVEL) : "?"}]
foreach name {OWN_LEVEL OWN_DB OWN_LIMIT_PCT OWN_HOLD_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { verdict FAIL "$name is not set" }
}
if {![file isfile $::env(OWN_DB)]} { verdict FAIL "$::env(OWN_DB) is missing" }
set dry_run [expr {[info exists ::env(OWN_DRY_RUN)] && $::env(OWN_DRY_RUN) eq "1"}]

set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(OWN_DB)} message]} { verdict FAIL "can't read $::env(OWN_DB): $message" }
set chip [$db getChip]
if {$chip eq "NULL"} { verdict FAIL "$::env(OWN_DB) holds no design" }
set block [$chip getBlock]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell area and hold buffer area
# ------------------------------------------------------------------------------
# Cell area counts logic cells only. Fill, decap, taps, diodes and macros
# are left out. repair_timing names each hold buffer hold<N>.

set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni $logic_types} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]

  if {![regexp $::env(OWN_HOLD_NAME) [$inst getName]]} continue
  if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
    verdict FAIL "[$inst getName] is named as a hold buffer but is a [$master getName]"
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
}

if {$cell_area == 0} { verdict FAIL "no logic cells in $::env(OWN_DB)" }
if {!$hold_count} {
  verdict FAIL "no instance matches $::env(OWN_HOLD_NAME), so the hold buffers can't be told apart"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]
set figures [format "hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2), limit %s%%" \
  $share $hold_count $hold_area $cell_area $::env(OWN_LIMIT_PCT)]

if {$share > $::env(OWN_LIMIT_PCT)} { verdict FAIL "over the limit: hold buffer share; $figures" }
if {$dry_run} {
  set source [expr {[info exists ::env(OWN_SOURCE)] ? $::env(OWN_SOURCE) : $::env(OWN_DB)}]
  puts "own-hold-buffers $level: DRY RUN on $source, not a sign-off result, $figures"
  exit 0
}
verdict PASS $figures
