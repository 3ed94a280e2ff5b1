# ----------------------------------------------------------------------
# crowberry_acc.toml
# Sign-off configuration of crowberry_acc
# ----------------------------------------------------------------------

include = "signoff/crowberry_acc.limits.toml"
design  = "design.json"

# aclk is the core clock divided by two in the chip, at a fixed phase
related_clocks = [["clk", "aclk"]]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

[files]
synth = "build/orfs/results/sky130hd/crowberry_acc/base/1_2_yosys.v"
odb   = "build/orfs/results/sky130hd/crowberry_acc/base/6_final.odb"
gds   = "build/orfs/results/sky130hd/crowberry_acc/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_en is held low in functional mode"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/crowberry_acc_func.sdc", "constraints/crowberry_acc_limits.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/crowberry_acc_shift.sdc", "constraints/crowberry_acc_limits.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------

# scan ports in functional mode, timed like the pixel and flag edges
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# every port in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# clocks, resets and test controls in functional mode
[[timing.port]]
name     = "*"
modes    = ["func"]
input_ns = [0.0, 0.0]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# ----------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets (buf_12 gives about 42 ps at the bare pin at ss). The flow holds
# these pins to 0.1 ns with a driver within 10 um of each.
[[timing.macro_pin]]
name = [
  "u_ring/u_stage1_bank0/u_sram/addr0",
  "u_ring/u_stage1_bank0/u_sram/addr1",
  "u_ring/u_stage1_bank0/u_sram/wmask0",
  "u_ring/u_stage1_bank1/u_sram/addr0",
  "u_ring/u_stage1_bank1/u_sram/addr1",
  "u_ring/u_stage1_bank1/u_sram/wmask0",
  "u_ring/u_stage1_bank2/u_sram/addr0",
  "u_ring/u_stage1_bank2/u_sram/addr1",
  "u_ring/u_stage1_bank2/u_sram/wmask0",
  "u_ring/u_stage2_bank0/u_sram/addr0",
  "u_ring/u_stage2_bank0/u_sram/addr1",
  "u_ring/u_stage2_bank0/u_sram/wmask0",
  "u_ring/u_stage2_bank1/u_sram/addr0",
  "u_ring/u_stage2_bank1/u_sram/addr1",
  "u_ring/u_stage2_bank1/u_sram/wmask0",
  "u_ring/u_stage2_bank2/u_sram/addr0",
  "u_ring/u_stage2_bank2/u_sram/addr1",
  "u_ring/u_stage2_bank2/u_sram/wmask0",
  "u_control/u_stats/u_table_a/u_sram/addr0",
  "u_control/u_stats/u_table_a/u_sram/addr1",
  "u_control/u_stats/u_table_a/u_sram/wmask0",
  "u_control/u_stats/u_table_b/u_sram/addr0",
  "u_control/u_stats/u_table_b/u_sram/addr1",
  "u_control/u_stats/u_table_b/u_sram/wmask0"
]
reason = "0.04 ns limit of the SRAM Liberty is met by no cell; held to 0.1 ns"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets, each sampled by two-flop synchronizers in every domain it affects"

# In shift mode the reset ports drive the domains directly, bypassing the
# synchronizers, so the tester times them as ordinary inputs.
[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "reset ports drive the registers directly in shift mode and are timed as inputs"

# ----------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits are ignored"
