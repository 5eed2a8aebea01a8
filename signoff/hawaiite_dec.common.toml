include = "signoff/hawaiite_dec.limits.toml"
design = "design.json"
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
# The chip joins the block all round its ring, so every side of the ring
# feeds the grid, at 32 points a net. By default the analysis feeds only the
# block pins' highest layer, the met5 sides. The points lie on the ring of
# the frozen outline.
[power]
sources.VDD = [["met5", 60.00, 2498.80], ["met5", 302.05, 2498.80], ["met5", 544.09, 2498.80], ["met5", 786.14, 2498.80], ["met5", 1028.19, 2498.80], ["met5", 1270.23, 2498.80], ["met5", 1512.28, 2498.80], ["met5", 60.00, 3.60], ["met5", 302.05, 3.60], ["met5", 544.09, 3.60], ["met5", 786.14, 3.60], ["met5", 1028.19, 3.60], ["met5", 1270.23, 3.60], ["met5", 1512.28, 3.60], ["met4", 3.34, 60.00], ["met4", 3.34, 357.80], ["met4", 3.34, 655.60], ["met4", 3.34, 953.40], ["met4", 3.34, 1251.20], ["met4", 3.34, 1549.00], ["met4", 3.34, 1846.80], ["met4", 3.34, 2144.60], ["met4", 3.34, 2442.40], ["met4", 1568.94, 60.00], ["met4", 1568.94, 357.80], ["met4", 1568.94, 655.60], ["met4", 1568.94, 953.40], ["met4", 1568.94, 1251.20], ["met4", 1568.94, 1549.00], ["met4", 1568.94, 1846.80], ["met4", 1568.94, 2144.60], ["met4", 1568.94, 2442.40]]
sources.VSS = [["met5", 60.00, 2492.80], ["met5", 302.05, 2492.80], ["met5", 544.09, 2492.80], ["met5", 786.14, 2492.80], ["met5", 1028.19, 2492.80], ["met5", 1270.23, 2492.80], ["met5", 1512.28, 2492.80], ["met5", 60.00, 9.60], ["met5", 302.05, 9.60], ["met5", 544.09, 9.60], ["met5", 786.14, 9.60], ["met5", 1028.19, 9.60], ["met5", 1270.23, 9.60], ["met5", 1512.28, 9.60], ["met4", 9.34, 60.00], ["met4", 9.34, 357.80], ["met4", 9.34, 655.60], ["met4", 9.34, 953.40], ["met4", 9.34, 1251.20], ["met4", 9.34, 1549.00], ["met4", 9.34, 1846.80], ["met4", 9.34, 2144.60], ["met4", 9.34, 2442.40], ["met4", 1562.94, 60.00], ["met4", 1562.94, 357.80], ["met4", 1562.94, 655.60], ["met4", 1562.94, 953.40], ["met4", 1562.94, 1251.20], ["met4", 1562.94, 1549.00], ["met4", 1562.94, 1846.80], ["met4", 1562.94, 2144.60], ["met4", 1562.94, 2442.40]]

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
