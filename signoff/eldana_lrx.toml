# ============================================================================
# eldana_lrx.toml : sign-off of the top with its four partitions
# ============================================================================

include = "signoff/eldana_lrx.limits.toml"
design  = "designs/eldana_lrx$variant.json"

# Release 1.2's grade by default. The 125 MHz sign-off of the same layout is
# a variant of its own, with its own design description, figures and record:
# -D grade=125 -D variant=-125
name    = "eldana_lrx$variant"

# The routed layout; an earlier one can stand in, by -D layout=PATH
[vars]
# Speed grade, the clk_core frequency in MHz, and the variant's suffix
grade   = "150"
variant = ""
layout = "build/eldana_lrx/final.def"

[files]
synth = "build/eldana_lrx/synth/eldana_lrx.v"
def   = "$layout"
gds   = "build/eldana_lrx/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/eldana_lrx.func.sdc"]
# The speed grade in MHz, 150 or 125, which the constraints read
vars = { LRX_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/eldana_lrx.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "lrx_channel"
lef  = "build/lrx_channel/views/lrx_channel.lef"
gds  = "build/lrx_channel/final.gds"
lib  = { slow = "build/lrx_channel/views/lrx_channel_slow.lib", typical = "build/lrx_channel/views/lrx_channel_typ.lib", fast = "build/lrx_channel/views/lrx_channel_fast.lib" }
# The partition's sign-off at the same grade
report = "build/signoff/lrx_channel$variant/report.json"

# ============================================================================
# Port budgets beyond the specification's table
# ============================================================================

# The ADC markers are timed like the ADC data. No register of clk_rx0 to
# clk_rx3 is in the top itself, so the mean arrival is the clock pin.
[[timing.port]]
name     = "rx*_adc_marker"
modes    = ["func"]
input_ns = [0.8, 3.6]

[[timing.port]]
name      = "rx*_blank_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.0, 3.6]

# Scan ports, timed in functional mode too since the chains share the
# functional flops. The test controller sits at the block's edge, so 1.0 ns
# is kept outside and the wire across the strip has the rest of the cycle.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]

# Scan shift: the tester drives every port within a fifth of the shift
# period, and the ADC keeps its window
[[timing.port]]
name     = "rx*_adc_*"
modes    = ["shift"]
input_ns = [0.8, 3.6]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous assertion, released through the two-flop core reset synchronizer"

# The partitions' own sign-off checks the synchronizers behind these
[[crossing]]
scheme = "other"
from   = ["rx*_rst_n"]
modes  = ["func"]
reason = "channel resets pass straight to the partitions, which synchronize them on clk_rx and clk_core"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word selects nothing (the interface document, section 3.1)"

# ============================================================================
# Faults of release 1.5's ID revision
# ============================================================================

# ID reads release 1.5's revision 0x02
[[fault]]
patch = "tests/faults/id_revision.patch"
fails = "bench"
