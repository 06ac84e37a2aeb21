# ============================================================================
# lrx_channel.toml : sign-off of the channel partition
# ============================================================================

include = "signoff/lrx_channel.limits.toml"
design  = "designs/lrx_channel$variant.json"

# Release 1.2's grade by default. The 125 MHz sign-off of the same layout is
# a variant of its own, with its own design description, figures and record:
# -D grade=125 -D variant=-125
name    = "lrx_channel$variant"

# The routed layout; an earlier one can stand in, by -D layout=PATH
[vars]
# Speed grade, the clk_core frequency in MHz, and the variant's suffix
grade   = "150"
variant = ""
layout = "build/lrx_channel/final.def"

[files]
synth = "build/lrx_channel/synth/lrx_channel.v"
def   = "$layout"
gds   = "build/lrx_channel/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lrx_channel.func.sdc"]
# The speed grade in MHz, 150 or 125, which the constraints read
vars = { LRX_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc  = ["constraints/lrx_channel.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Used only by the top's RTL, which the bench around the partition simulates
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Port budgets
# ============================================================================

# The ADC's data valid window, as at the top's pins
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.8, 3.6]
against  = "pin"

# Ports to the top's register stages. Both sides are registered, and the
# top's stage sits above the partition's north edge, so each side takes half
# of the core period, at either speed grade.
[[timing.port]]
name      = "hop_*"
modes     = ["func"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "flag_*"
modes     = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The core reset leaves the top's synchronizer on clk_core
[[timing.port]]
name      = "rst_core_n"
modes     = ["func"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name      = "buf_free*"
modes     = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "blank_*"
modes     = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports, timed in functional mode too since the chains share the
# functional flops
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_pct = [0.0, 50.0]

# Scan shift: the reset ports drive their trees through the test-mode
# bypass, within half a core cycle like the core reset in func
[[timing.port]]
name     = "rst_core_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "rx_rst_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]

# Scan shift: the ADC keeps its window, and the tester drives every other
# port within a fifth of the shift period
[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.8, 3.6]
against  = "pin"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Driven and loaded as at the top's pins
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "the channel reset is asynchronous and is released through the clk_rx reset synchronizer and the clk_core status synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage"]
modes  = ["func"]
reason = "the retimed core reset joins the channel reset ahead of the clk_rx reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hop_crossing.request", "u_record_fifo.write_gray", "u_record_fifo.read_gray"]
reason = "hop command toggle and the FIFO's Gray pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_front_end.u_nco.ready"]
reason = "front-end ready status returned to clk_core for the live decision"

[[crossing]]
scheme = "qualified"
from   = ["u_hop_crossing.held_*"]
reason = "hop fields held on clk_core and loaded on clk_rx only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_record_fifo.g_entry*.data*"]
reason = "FIFO words written before the synchronized write pointer makes them visible"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Register pairing
[[retimed]]
registers = ["u_search.u_reduce.*"]
reason = "The reduce tree's control delay line is an ascending unpacked array (level_first, level_last, level_valid [0:LEVELS]), and the register-by-register comparison pairs its elements one index apart. The equivalence job of the partition proves the synthesized and routed netlists equal to the RTL, these registers included."

# ============================================================================
# Faults of release 1.5's records-lost status (STATUS bit 4)
# ============================================================================

# Its set: a late record no longer sets the bit
[[fault]]
patch = "tests/faults/records_lost_set_late.patch"
fails = "bench"

# Its clear: a write with bit 4 clear clears it too
[[fault]]
patch = "tests/faults/records_lost_clear_any.patch"
fails = "bench"

# Its read-out: STATUS bit 4 reads 0
[[fault]]
patch = "tests/faults/records_lost_read_out.patch"
fails = "bench"

# A clear in the cycle of a set wins over it
[[fault]]
patch = "tests/faults/records_lost_clear_wins.patch"
fails = "bench"
