# Cygnus-DEMOD sign-off settings that every release's configuration includes
#
# The modes are in each release's own file, since each sets the core period for its constraints.

# Memories

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Clock domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo_i.wr_gray", "u_lane_fifo_q.wr_gray", "u_lane_fifo_i.rd_gray", "u_lane_fifo_q.rd_gray"]
reason = "lane FIFO pointers, Gray-coded so that one bit changes for each write or read"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo_i.g_word*.word", "u_lane_fifo_q.g_word*.word"]
reason = "lane FIFO words, loaded into the core only after their write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_i_rst_sync.stage", "u_lane_q_rst_sync.stage", "u_lane_fifo_i.wr_alive", "u_lane_fifo_q.wr_alive", "u_lane_fifo_i.wr_fault_flag", "u_lane_fifo_q.wr_fault_flag"]
reason = "lane reset synchronizer's last stage, clock-alive toggle and sticky fault flag, each a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "register handshake levels, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.creg_write", "u_register_port.creg_addr", "u_register_port.creg_wdata", "u_control_registers.creg_rdata"]
reason = "register address, write flag and data, held while the request or the acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "u_lane_fifo_i.lane_hold", "u_lane_fifo_q.lane_hold"]
modes = ["func"]
reason = "asynchronous resets and the core's lane hold, each into reset synchronizers that release on their own clock"

# Netlist structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock or edge to another"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches 16 chains after the first global placement"
