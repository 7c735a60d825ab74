# ECO changes

A change after the release is made on the frozen design, not by running the
flow again. The frozen design is the pair of routed databases and the commit
that `build/views/MANIFEST` names. An ECO has up to three parts, all kept in
this folder.

| File | Contents |
|---|---|
| `NN_name.patch` | RTL, testbench or constraint change against the frozen commit, for `git apply` |
| `NN_name.tcl` | OpenROAD script that edits a copy of the frozen routed database of one level |
| `spc_station.toml`, `spc_top.toml` | sign-off configuration of the changed level, with a `[frozen]` table |

`make eco-tree ECO_BASE=<frozen commit>` copies that commit to
`build/eco/tree` and applies the patches in name order, each as a commit of
the copy's own history. A patch that does not apply stops it with its name.
With no patch the copy equals the commit. The testbench and the sign-off's
function checks run in that copy. `make eco-tree-fails` shows a stale patch
stopping the tree.

The script starts from a copy of the frozen `6_final.odb` and never from a
new flow run. It reads the sign-off's SPEF of each corner, removes the fill,
makes its edits or repairs inside an incremental global route, legalizes
with the unchanged cells locked, destroys the wires of every net whose pins
changed or moved, and routes, fills and connects the supplies again. An RTL
change reaches the database as the changed registers' fan-in cones, copied
from the resynthesized netlist, which then becomes `files.synth`.

The ECO's configuration includes the same limits file as the level's own
configuration, and its file name is the level's, so that the lock and the
pending list still apply. It points `[files]` at the ECO's database and adds
`[frozen]` with the frozen database as its start, for example:

```toml
include = "signoff/spc_station.limits.toml"
design  = "designs/spc_station.json"

[files]
synth = "build/eco/spc_station/1_2_yosys.v"
odb   = "build/eco/spc_station/6_final.odb"
gds   = "build/eco/spc_station/6_final.gds"

[frozen]
start  = "build/eco/spc_station/start.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
except = ["eco_*"]
reason = "cells added by the ECO are named eco_*"
```

The rest of the level's configuration (ports, modes, crossings) is copied
unchanged. Each ECO sign-off gets its own `--out` folder, for example
`signoff run eco/spc_station.toml --out build/signoff/eco_spc_station`.
