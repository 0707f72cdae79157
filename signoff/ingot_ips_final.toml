# ==============================================================================
# ingot_ips_final.toml   Sign-off configuration of the final revision
# ==============================================================================

include = ["signoff/ingot_ips_final.limits.toml", "signoff/ingot_ips_coverage.toml", "signoff/ingot_ips_power.toml"]
design  = "designs/ingot_ips_final.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# A trial on an earlier stage's database: -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/ingot_ips_final/1_synth.v"
odb   = "build/ingot_ips_final/$stage.odb"
gds   = "build/ingot_ips_final/6_final.gds"

# ------------------------------------------------------------------------------
# Layout kept from the base revision
# ------------------------------------------------------------------------------

# Both revisions share one outline and one pin plan. The start is the base
# revision's routed database, so this check fails until the base is built to
# its final stage in the same build folder.
[frozen]
start  = "build/ingot_ips_base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the final revision replaces the base in the same outline with the same pins"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ingot_ips_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ingot_ips_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform ships no model of this SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The top-level bench with the clock gate and SRAM enable activity checks
# bound into the kit's gate cell and the macro models. It is an extra bench
# because the design's own bench may not reach inside the design, so it does
# not count at a release.
[[extra_bench]]
top      = "ingot_ips_tb"
files    = ["tb/ingot_ips_tb.sv", "tb/ingot_ips_activity.sv"]
plusargs = ["+case=workload +revision=final", "+case=stalls +revision=final", "+case=edges +revision=final",
            "+case=edges_wide +revision=final", "+case=ring +revision=final", "+case=core_reset +revision=final",
            "+case=ring_reset +revision=final", "+case=narrow +revision=final", "+case=corner +revision=final",
            "+case=flat_detailed +revision=final", "+case=repair_modes +revision=final", "+case=mixed +revision=final"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ------------------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------------------

# Scan ports in the functional mode, where they only hold their value
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Every port in the shift mode, at 100 MHz on both clocks
[[timing.port]]
name      = ["pix_*", "rec_*", "dec_*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset pin enters only two-flop synchronizers: rst_n the core's, ring_rst_n the ring's and one on clk that holds the configuration load while the ring is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.committed_toggle"]
reason = "the commit toggle enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.committed_lambda", "u_ring_node.committed_bits_planar", "u_ring_node.committed_bits_dc",
          "u_ring_node.committed_bits_angular", "u_ring_node.committed_width8", "u_ring_node.committed_height8"]
reason = "the committed configuration is held while its toggle crosses, and the core loads it through a clock gate that the synchronized toggle opens"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Samples 0 to 2, 4 to 6 and 8 to 10 of each reconstructed tile
[[allow]]
what   = "unread_input"
names  = ["rec_data[0]", "rec_data[1]", "rec_data[2]", "rec_data[3]", "rec_data[4]", "rec_data[5]", "rec_data[6]", "rec_data[7]",
          "rec_data[8]", "rec_data[9]", "rec_data[10]", "rec_data[11]", "rec_data[12]", "rec_data[13]", "rec_data[14]", "rec_data[15]",
          "rec_data[16]", "rec_data[17]", "rec_data[18]", "rec_data[19]", "rec_data[20]", "rec_data[21]", "rec_data[22]", "rec_data[23]",
          "rec_data[32]", "rec_data[33]", "rec_data[34]", "rec_data[35]", "rec_data[36]", "rec_data[37]", "rec_data[38]", "rec_data[39]",
          "rec_data[40]", "rec_data[41]", "rec_data[42]", "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[47]",
          "rec_data[48]", "rec_data[49]", "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]",
          "rec_data[64]", "rec_data[65]", "rec_data[66]", "rec_data[67]", "rec_data[68]", "rec_data[69]", "rec_data[70]", "rec_data[71]",
          "rec_data[72]", "rec_data[73]", "rec_data[74]", "rec_data[75]", "rec_data[76]", "rec_data[77]", "rec_data[78]", "rec_data[79]",
          "rec_data[80]", "rec_data[81]", "rec_data[82]", "rec_data[83]", "rec_data[84]", "rec_data[85]", "rec_data[86]", "rec_data[87]"]
reason = "the repair's neighbours are the right column and bottom row of each tile, and the other nine samples are never needed"
