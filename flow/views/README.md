# Hand-off views

The SoC receives each level of Mysid-SR as a set of views: the tile `mac_tile`
and the top `mysid`, whose GDS holds the eight tiles. `make views` writes them
from the final databases, the tile's routed one and the top's after its timing
ECO, into `build/views/` (`VIEWS_DIR`), reads every view back with OpenROAD and
sta, and then lists them in `manifest.json`. Its work files and logs go to
`build/views_work/` (`VIEWS_WORK`). The views are written from what is built;
with `VIEWS_BUILD=1` both levels are built first. Every session runs on two
threads.

## Views

| view | `mac_tile/` | `mysid/` |
|---|---|---|
| layout | `mac_tile.gds` | `mysid.gds`, the tiles merged |
| abstract | `mac_tile.lef`, from the tile's abstract stage | `mysid.lef` |
| timing model | `mac_tile_ss.lib`, `_tt`, `_ff`, from the tile's abstract stage | `mysid_ss.lib`, `_tt`, `_ff` |
| netlist | `mac_tile.v` | `mysid.v`, and `mysid_physical.v` for LVS |
| parasitics | `mac_tile_slow.spef`, `_typical`, `_fast` | `mysid_slow.spef`, `_typical`, `_fast` |
| constraints | `mac_tile_func.sdc`, `mac_tile_shift.sdc` | `mysid_func.sdc`, `mysid_shift.sdc` |

Each SPEF is extracted from the final database in a session of its own, with
the platform's extraction rules as the flow's final report uses them. These
rules hold one model for ASAP7, so the three corners' files carry the same
parasitics.

The constraints are the project's mode files as sta reads them, written by
`write_sdc` at SS with the slow parasitics and the clocks propagated. Each port
budget is therefore tied to the register that stood nearest the mean clock
arrival in that session, by `-reference_pin`.

The top's timing models are written one corner a session, each with its
corner's parasitics and tile model. They come from the flow's own setting of
the constraints (functional clocks, scan and test controls free), as the tile's
do, without `set_driving_cell`, which `write_timing_model` would count into
every arc. `write_timing_model` also sets the derates aside, so each input's
setup and hold checks are measured again with them against the clock the check
is on, and the measured margins replace the nominal ones, as in the tile's
views (`flow/common/derated_checks.tcl`). The session fails when a check in the
model has no measured margin.

`mysid_physical.v` holds every instance, taps, fill and decap included, with
its supply pins. `mysid.v` is the flow's netlist without them.

## Reserved M6 tracks

Every third M6 track over the tile row, channels included, is left to the SoC.
The top's floorplan blocks these tracks with routing blockages, and the tile's
abstract covers M6 over the whole array, so the abstract that
`write_abstract_lef` gives shows almost all of them blocked. `abstract_lef.py`
leaves the blockages out, writes the abstract and then cuts a band out of its M6
obstructions along each reserved track over the row. A band is a
minimum-width wire with its spacing on either side (0.096 um). Before it cuts,
the script checks that no M6 shape of the top, of its other macros or of the
tile (read from the tile's routed database) lies within a band, and afterwards
that every band is open and that every pin is where the database has it.

## Read-back

`read_back.py` fails on a missing or empty view, on any error line or early end
of a session, and on a check that cannot run:

| check | tool | passes when |
|---|---|---|
| `lef` | OpenROAD | both abstracts read after the kit's LEFs, each macro found |
| `liberty_*` | OpenROAD and sta | each model read in a session of its own, its cell found |
| `timing_mac_tile`, `timing_mysid` | sta | netlist, slow SPEF and functional SDC at SS give a setup and a hold slack, and every driver with loads is annotated |
| `netlist_mysid_physical` | OpenROAD | the LVS netlist links against the LEFs, with taps, fill and a supply pin on every instance |
| `gds mac_tile`, `gds mysid` | KLayout | one top cell each, and eight placed tiles with their layout in the top's |

`make test-views` runs the read-back on copies of the views with one fault
planted each (a Liberty cut off halfway, a SPEF removed) and passes only if the
read-back fails on them.

## Manifest

`manifest.json` gives the run (`VIEWS_RUN`), the commit, whether the tree was
dirty and the changed paths, the source databases with their SHA-256, and each
view with its size and SHA-256. It is written only after a passing read-back.
