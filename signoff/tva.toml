# ============================================================================
# tva.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/tva.limits.toml"
name    = "tva"
design  = "design.json"
patience = 3

[files]
synth = "build/top/results/asap7/tva/base/1_2_yosys.v"
odb   = "build/top/results/asap7/tva/base/6_final.odb"
gds   = "build/top/results/asap7/tva/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/top/tva_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/tva_shift.sdc"]

# Hardened tile, sixteen copies
[[macro]]
name = "tva_tile"
lef  = "build/tile/views/tva_tile.lef"
gds  = "build/tile/results/asap7/tva_tile/base/6_final.gds"
lib  = { slow = "build/tile/views/tva_tile_ss.lib", typical = "build/tile/views/tva_tile_tt.lib", fast = "build/tile/views/tva_tile_ff.lib" }

# Kit SRAMs, with the project's own behavioural models
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

# The top's own 16 chains; the tile chains pass straight through to the tiles
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
stage  = "layout"
reason = "the top's scan chains are stitched after global placement"
