patience = 4

# MEMORIES
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM view limits these pins to 0.04 ns of slew, which no cell of the kit can drive; each pin is held to the design's transition limit of the constraints instead."

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.0]
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

# POWER FEED
# The chip joins the block only at its supply pins: the ends of the met5
# straps at the west and east die edges, which the abstract leaves open
# (see the integration notes, section Power). Each pin feeds the grid at
# one point, 0.67 um inside the die edge: 180 points on VDD and 182 on VSS.
# No other point feeds the grid; the core ring is no longer a pin.
# The two lines below are written by scripts/supply_sources.py from the
# base layout's DEF.
[power]
sources.VDD = [["met5", 0.67, 40.80], ["met5", 0.67, 68.00], ["met5", 0.67, 95.20], ["met5", 0.67, 122.40], ["met5", 0.67, 149.60], ["met5", 0.67, 176.80], ["met5", 0.67, 204.00], ["met5", 0.67, 231.20], ["met5", 0.67, 258.40], ["met5", 0.67, 285.60], ["met5", 0.67, 312.80], ["met5", 0.67, 340.00], ["met5", 0.67, 367.20], ["met5", 0.67, 394.40], ["met5", 0.67, 421.60], ["met5", 0.67, 448.80], ["met5", 0.67, 476.00], ["met5", 0.67, 503.20], ["met5", 0.67, 530.40], ["met5", 0.67, 557.60], ["met5", 0.67, 584.80], ["met5", 0.67, 612.00], ["met5", 0.67, 639.20], ["met5", 0.67, 666.40], ["met5", 0.67, 693.60], ["met5", 0.67, 720.80], ["met5", 0.67, 748.00], ["met5", 0.67, 775.20], ["met5", 0.67, 802.40], ["met5", 0.67, 829.60], ["met5", 0.67, 856.80], ["met5", 0.67, 884.00], ["met5", 0.67, 911.20], ["met5", 0.67, 938.40], ["met5", 0.67, 965.60], ["met5", 0.67, 992.80], ["met5", 0.67, 1020.00], ["met5", 0.67, 1047.20], ["met5", 0.67, 1074.40], ["met5", 0.67, 1101.60], ["met5", 0.67, 1128.80], ["met5", 0.67, 1156.00], ["met5", 0.67, 1183.20], ["met5", 0.67, 1210.40], ["met5", 0.67, 1237.60], ["met5", 0.67, 1264.80], ["met5", 0.67, 1292.00], ["met5", 0.67, 1319.20], ["met5", 0.67, 1346.40], ["met5", 0.67, 1373.60], ["met5", 0.67, 1400.80], ["met5", 0.67, 1428.00], ["met5", 0.67, 1455.20], ["met5", 0.67, 1482.40], ["met5", 0.67, 1509.60], ["met5", 0.67, 1536.80], ["met5", 0.67, 1564.00], ["met5", 0.67, 1591.20], ["met5", 0.67, 1618.40], ["met5", 0.67, 1645.60], ["met5", 0.67, 1672.80], ["met5", 0.67, 1700.00], ["met5", 0.67, 1727.20], ["met5", 0.67, 1754.40], ["met5", 0.67, 1781.60], ["met5", 0.67, 1808.80], ["met5", 0.67, 1836.00], ["met5", 0.67, 1863.20], ["met5", 0.67, 1890.40], ["met5", 0.67, 1917.60], ["met5", 0.67, 1944.80], ["met5", 0.67, 1972.00], ["met5", 0.67, 1999.20], ["met5", 0.67, 2026.40], ["met5", 0.67, 2053.60], ["met5", 0.67, 2080.80], ["met5", 0.67, 2108.00], ["met5", 0.67, 2135.20], ["met5", 0.67, 2162.40], ["met5", 0.67, 2189.60], ["met5", 0.67, 2216.80], ["met5", 0.67, 2244.00], ["met5", 0.67, 2271.20], ["met5", 0.67, 2298.40], ["met5", 0.67, 2325.60], ["met5", 0.67, 2352.80], ["met5", 0.67, 2380.00], ["met5", 0.67, 2407.20], ["met5", 0.67, 2434.40], ["met5", 0.67, 2461.60], ["met5", 1571.61, 40.80], ["met5", 1571.61, 68.00], ["met5", 1571.61, 95.20], ["met5", 1571.61, 122.40], ["met5", 1571.61, 149.60], ["met5", 1571.61, 176.80], ["met5", 1571.61, 204.00], ["met5", 1571.61, 231.20], ["met5", 1571.61, 258.40], ["met5", 1571.61, 285.60], ["met5", 1571.61, 312.80], ["met5", 1571.61, 340.00], ["met5", 1571.61, 367.20], ["met5", 1571.61, 394.40], ["met5", 1571.61, 421.60], ["met5", 1571.61, 448.80], ["met5", 1571.61, 476.00], ["met5", 1571.61, 503.20], ["met5", 1571.61, 530.40], ["met5", 1571.61, 557.60], ["met5", 1571.61, 584.80], ["met5", 1571.61, 612.00], ["met5", 1571.61, 639.20], ["met5", 1571.61, 666.40], ["met5", 1571.61, 693.60], ["met5", 1571.61, 720.80], ["met5", 1571.61, 748.00], ["met5", 1571.61, 775.20], ["met5", 1571.61, 802.40], ["met5", 1571.61, 829.60], ["met5", 1571.61, 856.80], ["met5", 1571.61, 884.00], ["met5", 1571.61, 911.20], ["met5", 1571.61, 938.40], ["met5", 1571.61, 965.60], ["met5", 1571.61, 992.80], ["met5", 1571.61, 1020.00], ["met5", 1571.61, 1047.20], ["met5", 1571.61, 1074.40], ["met5", 1571.61, 1101.60], ["met5", 1571.61, 1128.80], ["met5", 1571.61, 1156.00], ["met5", 1571.61, 1183.20], ["met5", 1571.61, 1210.40], ["met5", 1571.61, 1237.60], ["met5", 1571.61, 1264.80], ["met5", 1571.61, 1292.00], ["met5", 1571.61, 1319.20], ["met5", 1571.61, 1346.40], ["met5", 1571.61, 1373.60], ["met5", 1571.61, 1400.80], ["met5", 1571.61, 1428.00], ["met5", 1571.61, 1455.20], ["met5", 1571.61, 1482.40], ["met5", 1571.61, 1509.60], ["met5", 1571.61, 1536.80], ["met5", 1571.61, 1564.00], ["met5", 1571.61, 1591.20], ["met5", 1571.61, 1618.40], ["met5", 1571.61, 1645.60], ["met5", 1571.61, 1672.80], ["met5", 1571.61, 1700.00], ["met5", 1571.61, 1727.20], ["met5", 1571.61, 1754.40], ["met5", 1571.61, 1781.60], ["met5", 1571.61, 1808.80], ["met5", 1571.61, 1836.00], ["met5", 1571.61, 1863.20], ["met5", 1571.61, 1890.40], ["met5", 1571.61, 1917.60], ["met5", 1571.61, 1944.80], ["met5", 1571.61, 1972.00], ["met5", 1571.61, 1999.20], ["met5", 1571.61, 2026.40], ["met5", 1571.61, 2053.60], ["met5", 1571.61, 2080.80], ["met5", 1571.61, 2108.00], ["met5", 1571.61, 2135.20], ["met5", 1571.61, 2162.40], ["met5", 1571.61, 2189.60], ["met5", 1571.61, 2216.80], ["met5", 1571.61, 2244.00], ["met5", 1571.61, 2271.20], ["met5", 1571.61, 2298.40], ["met5", 1571.61, 2325.60], ["met5", 1571.61, 2352.80], ["met5", 1571.61, 2380.00], ["met5", 1571.61, 2407.20], ["met5", 1571.61, 2434.40], ["met5", 1571.61, 2461.60]]
sources.VSS = [["met5", 0.67, 27.20], ["met5", 0.67, 54.40], ["met5", 0.67, 81.60], ["met5", 0.67, 108.80], ["met5", 0.67, 136.00], ["met5", 0.67, 163.20], ["met5", 0.67, 190.40], ["met5", 0.67, 217.60], ["met5", 0.67, 244.80], ["met5", 0.67, 272.00], ["met5", 0.67, 299.20], ["met5", 0.67, 326.40], ["met5", 0.67, 353.60], ["met5", 0.67, 380.80], ["met5", 0.67, 408.00], ["met5", 0.67, 435.20], ["met5", 0.67, 462.40], ["met5", 0.67, 489.60], ["met5", 0.67, 516.80], ["met5", 0.67, 544.00], ["met5", 0.67, 571.20], ["met5", 0.67, 598.40], ["met5", 0.67, 625.60], ["met5", 0.67, 652.80], ["met5", 0.67, 680.00], ["met5", 0.67, 707.20], ["met5", 0.67, 734.40], ["met5", 0.67, 761.60], ["met5", 0.67, 788.80], ["met5", 0.67, 816.00], ["met5", 0.67, 843.20], ["met5", 0.67, 870.40], ["met5", 0.67, 897.60], ["met5", 0.67, 924.80], ["met5", 0.67, 952.00], ["met5", 0.67, 979.20], ["met5", 0.67, 1006.40], ["met5", 0.67, 1033.60], ["met5", 0.67, 1060.80], ["met5", 0.67, 1088.00], ["met5", 0.67, 1115.20], ["met5", 0.67, 1142.40], ["met5", 0.67, 1169.60], ["met5", 0.67, 1196.80], ["met5", 0.67, 1224.00], ["met5", 0.67, 1251.20], ["met5", 0.67, 1278.40], ["met5", 0.67, 1305.60], ["met5", 0.67, 1332.80], ["met5", 0.67, 1360.00], ["met5", 0.67, 1387.20], ["met5", 0.67, 1414.40], ["met5", 0.67, 1441.60], ["met5", 0.67, 1468.80], ["met5", 0.67, 1496.00], ["met5", 0.67, 1523.20], ["met5", 0.67, 1550.40], ["met5", 0.67, 1577.60], ["met5", 0.67, 1604.80], ["met5", 0.67, 1632.00], ["met5", 0.67, 1659.20], ["met5", 0.67, 1686.40], ["met5", 0.67, 1713.60], ["met5", 0.67, 1740.80], ["met5", 0.67, 1768.00], ["met5", 0.67, 1795.20], ["met5", 0.67, 1822.40], ["met5", 0.67, 1849.60], ["met5", 0.67, 1876.80], ["met5", 0.67, 1904.00], ["met5", 0.67, 1931.20], ["met5", 0.67, 1958.40], ["met5", 0.67, 1985.60], ["met5", 0.67, 2012.80], ["met5", 0.67, 2040.00], ["met5", 0.67, 2067.20], ["met5", 0.67, 2094.40], ["met5", 0.67, 2121.60], ["met5", 0.67, 2148.80], ["met5", 0.67, 2176.00], ["met5", 0.67, 2203.20], ["met5", 0.67, 2230.40], ["met5", 0.67, 2257.60], ["met5", 0.67, 2284.80], ["met5", 0.67, 2312.00], ["met5", 0.67, 2339.20], ["met5", 0.67, 2366.40], ["met5", 0.67, 2393.60], ["met5", 0.67, 2420.80], ["met5", 0.67, 2448.00], ["met5", 0.67, 2475.20], ["met5", 1571.61, 27.20], ["met5", 1571.61, 54.40], ["met5", 1571.61, 81.60], ["met5", 1571.61, 108.80], ["met5", 1571.61, 136.00], ["met5", 1571.61, 163.20], ["met5", 1571.61, 190.40], ["met5", 1571.61, 217.60], ["met5", 1571.61, 244.80], ["met5", 1571.61, 272.00], ["met5", 1571.61, 299.20], ["met5", 1571.61, 326.40], ["met5", 1571.61, 353.60], ["met5", 1571.61, 380.80], ["met5", 1571.61, 408.00], ["met5", 1571.61, 435.20], ["met5", 1571.61, 462.40], ["met5", 1571.61, 489.60], ["met5", 1571.61, 516.80], ["met5", 1571.61, 544.00], ["met5", 1571.61, 571.20], ["met5", 1571.61, 598.40], ["met5", 1571.61, 625.60], ["met5", 1571.61, 652.80], ["met5", 1571.61, 680.00], ["met5", 1571.61, 707.20], ["met5", 1571.61, 734.40], ["met5", 1571.61, 761.60], ["met5", 1571.61, 788.80], ["met5", 1571.61, 816.00], ["met5", 1571.61, 843.20], ["met5", 1571.61, 870.40], ["met5", 1571.61, 897.60], ["met5", 1571.61, 924.80], ["met5", 1571.61, 952.00], ["met5", 1571.61, 979.20], ["met5", 1571.61, 1006.40], ["met5", 1571.61, 1033.60], ["met5", 1571.61, 1060.80], ["met5", 1571.61, 1088.00], ["met5", 1571.61, 1115.20], ["met5", 1571.61, 1142.40], ["met5", 1571.61, 1169.60], ["met5", 1571.61, 1196.80], ["met5", 1571.61, 1224.00], ["met5", 1571.61, 1251.20], ["met5", 1571.61, 1278.40], ["met5", 1571.61, 1305.60], ["met5", 1571.61, 1332.80], ["met5", 1571.61, 1360.00], ["met5", 1571.61, 1387.20], ["met5", 1571.61, 1414.40], ["met5", 1571.61, 1441.60], ["met5", 1571.61, 1468.80], ["met5", 1571.61, 1496.00], ["met5", 1571.61, 1523.20], ["met5", 1571.61, 1550.40], ["met5", 1571.61, 1577.60], ["met5", 1571.61, 1604.80], ["met5", 1571.61, 1632.00], ["met5", 1571.61, 1659.20], ["met5", 1571.61, 1686.40], ["met5", 1571.61, 1713.60], ["met5", 1571.61, 1740.80], ["met5", 1571.61, 1768.00], ["met5", 1571.61, 1795.20], ["met5", 1571.61, 1822.40], ["met5", 1571.61, 1849.60], ["met5", 1571.61, 1876.80], ["met5", 1571.61, 1904.00], ["met5", 1571.61, 1931.20], ["met5", 1571.61, 1958.40], ["met5", 1571.61, 1985.60], ["met5", 1571.61, 2012.80], ["met5", 1571.61, 2040.00], ["met5", 1571.61, 2067.20], ["met5", 1571.61, 2094.40], ["met5", 1571.61, 2121.60], ["met5", 1571.61, 2148.80], ["met5", 1571.61, 2176.00], ["met5", 1571.61, 2203.20], ["met5", 1571.61, 2230.40], ["met5", 1571.61, 2257.60], ["met5", 1571.61, 2284.80], ["met5", 1571.61, 2312.00], ["met5", 1571.61, 2339.20], ["met5", 1571.61, 2366.40], ["met5", 1571.61, 2393.60], ["met5", 1571.61, 2420.80], ["met5", 1571.61, 2448.00], ["met5", 1571.61, 2475.20]]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers, so both resets come straight from their pins."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_link.core_up", "u_ring.u_link.ring_up", "u_ring.u_link.cfg_req", "u_ring.u_core_link.cfg_ack", "u_ring.u_core_link.status_req", "u_ring.u_link.status_ack"]
reason = "Out-of-reset levels and the request and acknowledge toggles of the two ring handshakes, each into a sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.cfg_hold", "u_ring.u_core_link.status_hold"]
reason = "Held configuration and status words, stable while their request toggle crosses and taken only when the synchronized request differs from the acknowledge."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched after global placement."
