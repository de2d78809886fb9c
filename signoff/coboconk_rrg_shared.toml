# Coboconk-RRG sign-off settings of every revision and speed grade. The modes, whose functional SDC follows
# the grade's clocks, are in coboconk_rrg_common.toml for the 117.5 MHz revisions and in each other grade's
# own configuration.
related_clocks = [["clk_core", "clk_ctrl"]]

# Port budgets beyond the specification's: scan ports in operation, every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Ports the interface specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "obj_data[9]",
  "obj_data[10]",
  "obj_data[11]",
  "obj_data[12]",
  "obj_data[13]",
  "obj_data[14]",
  "obj_data[15]",
  "obj_data[31]",
  "obj_data[36]",
  "obj_data[37]",
  "obj_data[38]",
  "obj_data[39]",
  "obj_data[40]",
  "obj_data[41]",
  "obj_data[42]",
  "obj_data[43]",
  "obj_data[44]",
  "obj_data[45]",
  "obj_data[46]",
  "obj_data[47]",
  "obj_data[48]",
  "obj_data[49]",
  "obj_data[50]",
  "obj_data[51]",
  "obj_data[52]",
  "obj_data[53]",
  "obj_data[54]",
  "obj_data[55]",
  "obj_data[56]",
  "obj_data[57]",
  "obj_data[58]",
  "obj_data[59]",
  "obj_data[60]",
  "obj_data[61]",
  "obj_data[62]",
  "s_axi_wstrb",
  "s_axi_awprot",
  "s_axi_arprot",
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
]
reason = "Reserved trigger bits, byte strobes, protection bits and the byte address bits below a 32-bit register are ignored, as the interface specification defines."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "Writes are answered OKAY or SLVERR, so BRESP[0] is always 0, and reads always OKAY, as the interface specification defines."

# Clock domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n", "rst_link_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and reaches only two-stage reset synchronizers, one in each domain that it resets, including the far side of the request FIFO."

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_*", "u_request_fifo.read_*"]
to = ["u_request_fifo.u_write_gray_sync.*", "u_request_fifo.u_read_gray_sync.*"]
reason = "The FIFO pointers cross as Gray code, one bit changing per word, into two-stage synchronizers. Synthesis may merge the top Gray bit with the equal top bit of the binary count, so the sources are named by pointer."

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.link_side_run"]
reason = "The link side's run flag is a level that changes only at a reset, synchronized into the core for LINK_READY."

# The FIFO words cross inside the two-port SRAMs, where no crossing is searched. The pointers above
# qualify them: a word is read only once the synchronized write pointer shows it written.

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces the flops with scan flops and stitches the chains, so the RTL has only the scan ports, with scan_out tied low."

# Power, from the bench's workload run in functional mode, with the feed points generated from the
# floorplan where the chip's TopMetal2 grid crosses the TopMetal1 straps
[[rebuilt]]
committed = "signoff/coboconk_rrg.power.toml"
built = "build/power/coboconk_rrg.power.toml"
