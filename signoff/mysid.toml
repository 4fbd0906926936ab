include = "signoff/mysid.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mysid/results/asap7/mysid/base/1_2_yosys.v"
odb = "build/mysid/results/asap7/mysid/eco/6_final.odb"
gds = "build/mysid/results/asap7/mysid/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mysid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mysid_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mac_tile"
lef = "build/mac_tile/final/mac_tile.lef"
gds = "build/mac_tile/final/mac_tile.gds"
lib = { slow = "build/mac_tile/final/mac_tile_ss.lib", typical = "build/mac_tile/final/mac_tile_tt.lib", fast = "build/mac_tile/final/mac_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a three-flop synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
