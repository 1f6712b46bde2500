# =============================================================================
# xcorr_top-row_last.toml : sign-off of release 1.3, ROW_LAST by ECO
# =============================================================================

include = "signoff/xcorr_top.limits.toml"
name    = "xcorr_top-row_last"
design  = "eco/row_last/design.json"
patience = 4

# The patched RTL synthesised, and the top's final layout of release 1.2
# changed in metal alone (eco/row_last/layout.tcl)
[files]
synth = "build/xcorr_top-row_last/1_synth.v"
odb   = "build/xcorr_top-row_last/6_final.odb"
gds   = "build/xcorr_top-row_last/6_final.gds"

# Base layers and clock tree of release 1.2
[frozen]
start  = "build/xcorr_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_c29_sdfrbpq_2_0"]
reason = "the ROW_LAST register is this spare flop, which the change joins to a leaf of the AXI4-Lite clock tree"

# The change's own targets: spares alone, and no more nets routed again than
# the 26 that it joins and one neighbour for each (specification, Section 14.3)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 52

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/xcorr_top/func.sdc", "constraints/xcorr_top/scan_links.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xcorr_top/shift.sdc", "constraints/xcorr_top/scan_links.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/xcorr_top/capture.sdc", "constraints/xcorr_top/scan_links.sdc"]

# Test ports in functional mode
# The board holds the chain inputs steady; 1.0 ns stands in, less than the
# read port's 3.0 ns, since the chain entries carry the hold delay that shift
# mode needs.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 1.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Engine abstract
[[macro]]
name = "xcorr_engine"
lef  = "build/xcorr_engine/abstract/xcorr_engine.lef"
gds  = "build/xcorr_engine/6_final.gds"
lib  = { slow = "build/xcorr_engine/abstract/xcorr_engine_slow.lib", typical = "build/xcorr_engine/abstract/xcorr_engine_typ.lib", fast = "build/xcorr_engine/abstract/xcorr_engine_fast.lib" }

# Constant and unread ports
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "reads are 16-byte aligned bursts of at most four beats, and the slave answers only OKAY or SLVERR"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "the master counts the beats of each burst it asked for"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_reset.u_stage1", "u_clock_reset.u_core_reset.u_stage2",
          "u_clock_reset.u_axil_reset.u_stage1", "u_clock_reset.u_axil_reset.u_stage2"]
modes  = ["func"]
reason = "asynchronous assertion, released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
to     = ["u_clock_reset.u_pix_reset.u_stage1", "u_clock_reset.u_pix_reset.u_stage2"]
modes  = ["func"]
reason = "asynchronous assertion, released through a two-flop synchroniser on pix_clk"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pix_rst_n"]
modes  = ["capture"]
reason = "test_mode bypasses the synchronisers, and the tester holds both resets released while it captures"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_engine1.scan_in"]
modes  = ["func"]
reason = "scan_en is held low, so the chain entries reach only SCD pins that no flop selects, and the board holds scan_in steady"
