# ============================================================================
#  arbroath_sic.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/arbroath_sic.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/arbroath_sic.v"
def   = "build/pnr/14_eco_final.def"
gds   = "build/pnr/14_eco_final.gds"

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
#  Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Shift mode keeps the functional budgets, and the scan ports get a quarter
# of their chain's clock period in both modes.
[[timing.port]]
name     = "ant_*"
modes    = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name      = "sym_*"
modes     = ["shift"]
input_ns  = [0.0, 6.5]
output_ns = [0.0, 6.5]
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_in*"
input_pct = [0, 25]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 25]

# ----------------------------------------------------------------------------
#  SRAM macros
# ----------------------------------------------------------------------------
# The LEFs are the block's macro views, which add an antenna gate area to
# each input pin. Timing uses the PDK's typical Liberty.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/block/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/block/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name   = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = """The SRAM Liberty limits address and mask slew to 0.04 ns, the last point \
of its characterised range, over which its setup and hold tables are flat. Each \
such pin is driven by a buffer of its own placed at the pin. The pins are \
held to the SDC's block limit of 0.75 ns, and their slew after layout is an \
estimate on the typical-only SRAM view."""

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers and the tester holds both resets inactive while shifting"

# ----------------------------------------------------------------------------
#  Crossings between core_clk and pclk
# ----------------------------------------------------------------------------
# The first whole run found 84 crossings in func mode, all under the entries
# below: 4 into the reset synchronizers, 4 into two-flop synchronizers
# (u_apb_if.req into u_finger_table.u_req_sync, u_finger_table.ack into
# u_apb_if.u_ack_sync, the interrupt into u_apb_if.u_irq_sync and the core's
# reset state into u_apb_if.u_core_reset_sync) and 76 qualified bits
# (req_addr, req_write and req_wdata into the table unit, rdata and err into
# the APB unit). Shift mode is not searched by sign-off: with scan_en held
# high every register takes its chain predecessor, chain 0 holds only pclk
# registers and chains 1 to 7 only core_clk registers, which the floorplan
# check holds, so no path in that mode crosses between the clocks.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_if.req", "u_finger_table.ack", "u_finger_table.irq", "u_core_reset.*"]
reason = "four-phase request and acknowledge, the interrupt flag and the core's reset state, each into a two-flop sic_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.req_addr", "u_apb_if.req_write", "u_apb_if.req_wdata", "u_finger_table.rdata", "u_finger_table.err"]
reason = "held stable while the request or acknowledge that qualifies it is high, and sampled only after its synchronizer"

# ----------------------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = """Registers are words, so the interface specification ignores address bits 1 and 0. The APB \
side starts each access in its setup phase, where psel is high for exactly one cycle before the \
access phase, and completes it no earlier than the first access cycle, so penable carries nothing \
that it needs."""

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------
# Release 1.2 brings the workload power at least 20% under release 1.0's
# 175.5 mW, by clock gating in synthesis and a clock tree planned for it.
[[goal]]
figure = "power_mw"
max    = 140

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------
# The committed abstract, timing models and mode constraints equal the ones
# that make views writes from the final layout.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

# ----------------------------------------------------------------------------
#  Extra bench
# ----------------------------------------------------------------------------
# The project's bench with the runs that design.json's twelve leave no room
# for: a stall of the link across 17 deadlines, a first ant_frame two windows
# after the core reset, and ant_frames rejected off the 256-chip grid.
[[extra_bench]]
top      = "tb_arbroath_sic"
files    = ["tb/tb_apb_master.sv", "tb/tb_arbroath_sic.sv"]
plusargs = ["+test=stall", "+test=frame_late", "+test=frame_reject"]
