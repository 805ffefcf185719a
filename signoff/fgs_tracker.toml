# fgs_tracker.toml - sign-off configuration of the guide-star tracker

include = "signoff/fgs_tracker.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------

# The flow's build folder and layout stage; another is judged with
# -D flow=FOLDER or -D layout=route/route.
[vars]
flow   = "build/flow"
layout = "final/final"

[files]
synth = "$flow/synth/synth.v"
def   = "$flow/$layout.def"
gds   = "$flow/final/final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

# The run-time LEF copies give each input pin a gate area for the
# antenna rule, which the kit's abstracts lack. make floorplan writes them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the kit's SRAM views limit these pins to 0.04 ns, which no cell of the library drives; the SDC's 1.0 ns limit holds them"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, lockup latches and chains are stitched by placement after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock net to another"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "AXI4-Lite protection is ignored and registers are word aligned (interface, section 2)"

# ---------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------

# Reset synchronizers first, so that the other domain's reset, which is
# sampled as data, does not take them.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clk_rst.u_core_reset.stage1", "u_clk_rst.u_core_reset.stage2",
          "u_clk_rst.u_axi_reset.stage1", "u_clk_rst.u_axi_reset.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release through two flops of core_clk and axi_clk"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n"]
to     = ["u_clk_rst.u_pix_reset.stage1", "u_clk_rst.u_pix_reset.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release through two flops of pix_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "pix_rst_n"]
to     = ["u_clk_rst.u_div_clear.stage1", "u_clk_rst.u_core_rst_pix.stage1",
          "u_clk_rst.u_pix_rst_core.stage1", "u_clk_rst.u_pix_rst_axi.stage1"]
reason = "each reset sampled as data by the other domains, for synchronous clears and the clock divider"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pix_fifo.wr_gray", "u_pix_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_regs.cfg_offer", "u_win_capture.taken", "u_win_capture.overflow_toggle"]
reason = "toggle handshakes of the window configuration and the overflow event, two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_fifo.mem"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.cfg_frame_size", "u_axi_regs.cfg_origin", "u_axi_regs.cfg_enable"]
to     = ["u_win_capture.shadow_size", "u_win_capture.shadow_origin", "u_win_capture.shadow_enable"]
reason = "configuration held from its offer until taken, and loaded on the synchronized offer toggle"

# ---------------------------------------------------------------------
# Ports outside the locked budgets
# ---------------------------------------------------------------------

# The chain outputs carry no function in this mode and take the result
# port's budget.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name    = "axi_aclk"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name    = "*_clk"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name    = "*_rst_n"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ---------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------

# The met5 strap ends at the west and east die edges of the 3,233.5 x
# 2,120 um outline. They move with the outline.

[power]
sources.VPWR = [
    ["met5", 1.00, 18.38], ["met5", 1.00, 54.73], ["met5", 1.00, 726.57],
    ["met5", 1.00, 779.98], ["met5", 1.00, 834.38], ["met5", 1.00, 888.78],
    ["met5", 1.00, 943.18], ["met5", 1.00, 997.58], ["met5", 1.00, 1051.98],
    ["met5", 1.00, 1106.38], ["met5", 1.00, 1160.78], ["met5", 1.00, 1215.18],
    ["met5", 1.00, 1269.58], ["met5", 1.00, 1323.98], ["met5", 1.00, 1378.38],
    ["met5", 1.00, 1393.33], ["met5", 1.00, 2065.17], ["met5", 1.00, 2085.58],
    ["met5", 3232.52, 18.38], ["met5", 3232.52, 72.78], ["met5", 3232.52, 127.18],
    ["met5", 3232.52, 181.58], ["met5", 3232.52, 235.98], ["met5", 3232.52, 290.38],
    ["met5", 3232.52, 344.78], ["met5", 3232.52, 399.18], ["met5", 3232.52, 453.58],
    ["met5", 3232.52, 507.98], ["met5", 3232.52, 562.38], ["met5", 3232.52, 616.78],
    ["met5", 3232.52, 671.18], ["met5", 3232.52, 725.58], ["met5", 3232.52, 779.98],
    ["met5", 3232.52, 834.38], ["met5", 3232.52, 888.78], ["met5", 3232.52, 943.18],
    ["met5", 3232.52, 997.58], ["met5", 3232.52, 1051.98], ["met5", 3232.52, 1106.38],
    ["met5", 3232.52, 1160.78], ["met5", 3232.52, 1215.18], ["met5", 3232.52, 1269.58],
    ["met5", 3232.52, 1323.98], ["met5", 3232.52, 1378.38], ["met5", 3232.52, 1432.78],
    ["met5", 3232.52, 1487.18], ["met5", 3232.52, 1541.58], ["met5", 3232.52, 1595.98],
    ["met5", 3232.52, 1650.38], ["met5", 3232.52, 1704.78], ["met5", 3232.52, 1759.18],
    ["met5", 3232.52, 1813.58], ["met5", 3232.52, 1867.98], ["met5", 3232.52, 1922.38],
    ["met5", 3232.52, 1976.78], ["met5", 3232.52, 2031.18], ["met5", 3232.52, 2085.58],
]
sources.VGND = [
    ["met5", 1.00, 13.58], ["met5", 1.00, 51.33], ["met5", 1.00, 729.97],
    ["met5", 1.00, 775.18], ["met5", 1.00, 829.58], ["met5", 1.00, 883.98],
    ["met5", 1.00, 938.38], ["met5", 1.00, 992.78], ["met5", 1.00, 1047.18],
    ["met5", 1.00, 1101.58], ["met5", 1.00, 1155.98], ["met5", 1.00, 1210.38],
    ["met5", 1.00, 1264.78], ["met5", 1.00, 1319.18], ["met5", 1.00, 1373.58],
    ["met5", 1.00, 1389.93], ["met5", 1.00, 2068.57], ["met5", 1.00, 2080.78],
    ["met5", 3232.52, 13.58], ["met5", 3232.52, 67.98], ["met5", 3232.52, 122.38],
    ["met5", 3232.52, 176.78], ["met5", 3232.52, 231.18], ["met5", 3232.52, 285.58],
    ["met5", 3232.52, 339.98], ["met5", 3232.52, 394.38], ["met5", 3232.52, 448.78],
    ["met5", 3232.52, 503.18], ["met5", 3232.52, 557.58], ["met5", 3232.52, 611.98],
    ["met5", 3232.52, 666.38], ["met5", 3232.52, 720.78], ["met5", 3232.52, 775.18],
    ["met5", 3232.52, 829.58], ["met5", 3232.52, 883.98], ["met5", 3232.52, 938.38],
    ["met5", 3232.52, 992.78], ["met5", 3232.52, 1047.18], ["met5", 3232.52, 1101.58],
    ["met5", 3232.52, 1155.98], ["met5", 3232.52, 1210.38], ["met5", 3232.52, 1264.78],
    ["met5", 3232.52, 1319.18], ["met5", 3232.52, 1373.58], ["met5", 3232.52, 1427.98],
    ["met5", 3232.52, 1482.38], ["met5", 3232.52, 1536.78], ["met5", 3232.52, 1591.18],
    ["met5", 3232.52, 1645.58], ["met5", 3232.52, 1699.98], ["met5", 3232.52, 1754.38],
    ["met5", 3232.52, 1808.78], ["met5", 3232.52, 1863.18], ["met5", 3232.52, 1917.58],
    ["met5", 3232.52, 1971.98], ["met5", 3232.52, 2026.38], ["met5", 3232.52, 2080.78],
]

# ---------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's macro model gives read data after the falling edge by its delays, which a delay-free reading loses"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "the kit's macro model gives read data after the falling edge by its delays, which a delay-free reading loses"
