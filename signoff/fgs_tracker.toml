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
    ["met5", 1.00, 38.08], ["met5", 1.00, 54.73], ["met5", 1.00, 726.57],
    ["met5", 1.00, 745.28], ["met5", 1.00, 772.48], ["met5", 1.00, 799.68],
    ["met5", 1.00, 826.88], ["met5", 1.00, 854.08], ["met5", 1.00, 881.28],
    ["met5", 1.00, 908.48], ["met5", 1.00, 935.68], ["met5", 1.00, 962.88],
    ["met5", 1.00, 990.08], ["met5", 1.00, 1017.28], ["met5", 1.00, 1044.48],
    ["met5", 1.00, 1071.68], ["met5", 1.00, 1098.88], ["met5", 1.00, 1126.08],
    ["met5", 1.00, 1153.28], ["met5", 1.00, 1180.48], ["met5", 1.00, 1207.68],
    ["met5", 1.00, 1234.88], ["met5", 1.00, 1262.08], ["met5", 1.00, 1289.28],
    ["met5", 1.00, 1316.48], ["met5", 1.00, 1343.68], ["met5", 1.00, 1370.88],
    ["met5", 1.00, 1393.33], ["met5", 1.00, 2065.17], ["met5", 1.00, 2078.08],
    ["met5", 1.00, 2105.28], ["met5", 3232.52, 38.08], ["met5", 3232.52, 65.28],
    ["met5", 3232.52, 92.48], ["met5", 3232.52, 119.68], ["met5", 3232.52, 146.88],
    ["met5", 3232.52, 174.08], ["met5", 3232.52, 201.28], ["met5", 3232.52, 228.48],
    ["met5", 3232.52, 255.68], ["met5", 3232.52, 282.88], ["met5", 3232.52, 310.08],
    ["met5", 3232.52, 337.28], ["met5", 3232.52, 364.48], ["met5", 3232.52, 391.68],
    ["met5", 3232.52, 418.88], ["met5", 3232.52, 446.08], ["met5", 3232.52, 473.28],
    ["met5", 3232.52, 500.48], ["met5", 3232.52, 527.68], ["met5", 3232.52, 554.88],
    ["met5", 3232.52, 582.08], ["met5", 3232.52, 609.28], ["met5", 3232.52, 636.48],
    ["met5", 3232.52, 663.68], ["met5", 3232.52, 690.88], ["met5", 3232.52, 718.08],
    ["met5", 3232.52, 745.28], ["met5", 3232.52, 772.48], ["met5", 3232.52, 799.68],
    ["met5", 3232.52, 826.88], ["met5", 3232.52, 854.08], ["met5", 3232.52, 881.28],
    ["met5", 3232.52, 908.48], ["met5", 3232.52, 935.68], ["met5", 3232.52, 962.88],
    ["met5", 3232.52, 990.08], ["met5", 3232.52, 1017.28], ["met5", 3232.52, 1044.48],
    ["met5", 3232.52, 1071.68], ["met5", 3232.52, 1098.88], ["met5", 3232.52, 1126.08],
    ["met5", 3232.52, 1153.28], ["met5", 3232.52, 1180.48], ["met5", 3232.52, 1207.68],
    ["met5", 3232.52, 1234.88], ["met5", 3232.52, 1262.08], ["met5", 3232.52, 1289.28],
    ["met5", 3232.52, 1316.48], ["met5", 3232.52, 1343.68], ["met5", 3232.52, 1370.88],
    ["met5", 3232.52, 1398.08], ["met5", 3232.52, 1425.28], ["met5", 3232.52, 1452.48],
    ["met5", 3232.52, 1479.68], ["met5", 3232.52, 1506.88], ["met5", 3232.52, 1534.08],
    ["met5", 3232.52, 1561.28], ["met5", 3232.52, 1588.48], ["met5", 3232.52, 1615.68],
    ["met5", 3232.52, 1642.88], ["met5", 3232.52, 1670.08], ["met5", 3232.52, 1697.28],
    ["met5", 3232.52, 1724.48], ["met5", 3232.52, 1751.68], ["met5", 3232.52, 1778.88],
    ["met5", 3232.52, 1806.08], ["met5", 3232.52, 1833.28], ["met5", 3232.52, 1860.48],
    ["met5", 3232.52, 1887.68], ["met5", 3232.52, 1914.88], ["met5", 3232.52, 1942.08],
    ["met5", 3232.52, 1969.28], ["met5", 3232.52, 1996.48], ["met5", 3232.52, 2023.68],
    ["met5", 3232.52, 2050.88], ["met5", 3232.52, 2078.08], ["met5", 3232.52, 2105.28],
]
sources.VGND = [
    ["met5", 1.00, 24.48], ["met5", 1.00, 51.33], ["met5", 1.00, 729.97],
    ["met5", 1.00, 758.88], ["met5", 1.00, 786.08], ["met5", 1.00, 813.28],
    ["met5", 1.00, 840.48], ["met5", 1.00, 867.68], ["met5", 1.00, 894.88],
    ["met5", 1.00, 922.08], ["met5", 1.00, 949.28], ["met5", 1.00, 976.48],
    ["met5", 1.00, 1003.68], ["met5", 1.00, 1030.88], ["met5", 1.00, 1058.08],
    ["met5", 1.00, 1085.28], ["met5", 1.00, 1112.48], ["met5", 1.00, 1139.68],
    ["met5", 1.00, 1166.88], ["met5", 1.00, 1194.08], ["met5", 1.00, 1221.28],
    ["met5", 1.00, 1248.48], ["met5", 1.00, 1275.68], ["met5", 1.00, 1302.88],
    ["met5", 1.00, 1330.08], ["met5", 1.00, 1357.28], ["met5", 1.00, 1389.93],
    ["met5", 1.00, 2068.57], ["met5", 1.00, 2091.68], ["met5", 3232.52, 24.48],
    ["met5", 3232.52, 51.68], ["met5", 3232.52, 78.88], ["met5", 3232.52, 106.08],
    ["met5", 3232.52, 133.28], ["met5", 3232.52, 160.48], ["met5", 3232.52, 187.68],
    ["met5", 3232.52, 214.88], ["met5", 3232.52, 242.08], ["met5", 3232.52, 269.28],
    ["met5", 3232.52, 296.48], ["met5", 3232.52, 323.68], ["met5", 3232.52, 350.88],
    ["met5", 3232.52, 378.08], ["met5", 3232.52, 405.28], ["met5", 3232.52, 432.48],
    ["met5", 3232.52, 459.68], ["met5", 3232.52, 486.88], ["met5", 3232.52, 514.08],
    ["met5", 3232.52, 541.28], ["met5", 3232.52, 568.48], ["met5", 3232.52, 595.68],
    ["met5", 3232.52, 622.88], ["met5", 3232.52, 650.08], ["met5", 3232.52, 677.28],
    ["met5", 3232.52, 704.48], ["met5", 3232.52, 731.68], ["met5", 3232.52, 758.88],
    ["met5", 3232.52, 786.08], ["met5", 3232.52, 813.28], ["met5", 3232.52, 840.48],
    ["met5", 3232.52, 867.68], ["met5", 3232.52, 894.88], ["met5", 3232.52, 922.08],
    ["met5", 3232.52, 949.28], ["met5", 3232.52, 976.48], ["met5", 3232.52, 1003.68],
    ["met5", 3232.52, 1030.88], ["met5", 3232.52, 1058.08], ["met5", 3232.52, 1085.28],
    ["met5", 3232.52, 1112.48], ["met5", 3232.52, 1139.68], ["met5", 3232.52, 1166.88],
    ["met5", 3232.52, 1194.08], ["met5", 3232.52, 1221.28], ["met5", 3232.52, 1248.48],
    ["met5", 3232.52, 1275.68], ["met5", 3232.52, 1302.88], ["met5", 3232.52, 1330.08],
    ["met5", 3232.52, 1357.28], ["met5", 3232.52, 1384.48], ["met5", 3232.52, 1411.68],
    ["met5", 3232.52, 1438.88], ["met5", 3232.52, 1466.08], ["met5", 3232.52, 1493.28],
    ["met5", 3232.52, 1520.48], ["met5", 3232.52, 1547.68], ["met5", 3232.52, 1574.88],
    ["met5", 3232.52, 1602.08], ["met5", 3232.52, 1629.28], ["met5", 3232.52, 1656.48],
    ["met5", 3232.52, 1683.68], ["met5", 3232.52, 1710.88], ["met5", 3232.52, 1738.08],
    ["met5", 3232.52, 1765.28], ["met5", 3232.52, 1792.48], ["met5", 3232.52, 1819.68],
    ["met5", 3232.52, 1846.88], ["met5", 3232.52, 1874.08], ["met5", 3232.52, 1901.28],
    ["met5", 3232.52, 1928.48], ["met5", 3232.52, 1955.68], ["met5", 3232.52, 1982.88],
    ["met5", 3232.52, 2010.08], ["met5", 3232.52, 2037.28], ["met5", 3232.52, 2064.48],
    ["met5", 3232.52, 2091.68],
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
