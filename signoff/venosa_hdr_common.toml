# Venosa-HDR: the sign-off settings of both speed grades

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "shift"]
reason = "asynchronous at the port, each into two-flop synchronisers (rst_core_n also into the register port's own copy); in shift the capture pulse reaches them too, and the top keeps both deasserted through scan test"

# Functional inputs in scan test
# They have no clock in shift, so each is an asynchronous input there.
[[crossing]]
scheme = "static"
from = ["pix_valid", "pix_sof", "pix_eof", "pix_sol", "pix_eol", "pix_data", "reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift"]
reason = "the top holds the pixel and register inputs steady from the last shift pulse until one shift period after the capture pulse, so the capture pulse samples a settled value; in func they are timed against their clocks"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req", "u_reg_file.core_ack"]
reason = "four-phase request and acknowledge, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_address", "u_reg_port.core_write_data"]
reason = "held from the edge that raises the request until it falls; the core acts on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_read_data"]
reason = "held while the acknowledge is high; the port takes it on its synchronised acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties the scan outputs low"
