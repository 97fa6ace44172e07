# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The scan ports carry no function in the functional mode, where the SDC
# gives each chain's ports half the period of the chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "every access is taken as a single transfer: NONSEQ and SEQ both start one (htrans[1]), IDLE and BUSY none, and burst, protection and lock attributes are ignored, as AHB-Lite lets a slave do"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "reserved bits of the return record, always 0"

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# CROSSINGS
# Gray pointers, levels and toggles cross through two-flop synchronizers.
# The data that they qualify is held until the receiving side has taken it,
# and each reset is released through a synchronizer in every clock it reaches.

[[crossing]]
scheme = "synchroniser"
from = ["channel[*].u_channel.read_pointer_gray", "channel[*].u_channel.u_event_fifo.write_pointer", "channel[*].u_channel.u_event_fifo.write_pointer_gray", "channel[*].u_control.armed", "u_ahb_regs.acknowledge_toggle", "u_ahb_regs.request_toggle"]
reason = "event FIFO pointers in Gray code (the top bit of the binary write pointer is the Gray top bit), the armed level of each channel, and the toggles of the register handshake"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_clock_reset_ctrl.fe_reset_core_sync", "u_clock_reset_ctrl.fe_reset_fe_sync", "u_clock_reset_ctrl.u_fe_reset_core.first_stage", "u_clock_reset_ctrl.u_fe_reset_fe.first_stage"]
reason = "asserted asynchronously and released through a synchronizer in clk_fe and in clk_core; in clk_core one flop behind the synchronizer is the only reader, so every decision on the reset sees it at one edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset_ctrl.core_reset_sync", "u_clock_reset_ctrl.core_reset_ahb_sync", "u_clock_reset_ctrl.core_reset_fe_sync", "u_clock_reset_ctrl.u_core_reset.first_stage", "u_clock_reset_ctrl.u_core_reset_ahb.first_stage", "u_clock_reset_ctrl.u_core_reset_fe.first_stage"]
reason = "asserted asynchronously and released through a synchronizer in each of the three clocks; in clk_core and in hclk one flop behind the synchronizer is the only reader, so every decision on the reset sees it at one edge"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["ahb_reset", "u_clock_reset_ctrl.ahb_reset_core_sync", "u_clock_reset_ctrl.u_ahb_reset.first_stage", "u_clock_reset_ctrl.u_ahb_reset_core.first_stage"]
reason = "asserted asynchronously and released through a synchronizer in hclk and in clk_core; in clk_core one flop behind the synchronizer is the only reader, and in hclk the synchronizer output is the synchronous reset of the bus interface"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_write", "u_ahb_regs.request_write_data", "u_ahb_regs.request_address"]
reason = "register request held in hclk from the request toggle until the acknowledge toggle returns; clk_core takes it only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.response_error", "u_ahb_regs.response_data"]
reason = "register response held in clk_core until the next request; hclk takes it only after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["channel[*].u_channel.u_event_fifo.g_entry[*].entry_word"]
reason = "event FIFO words: the write_enable that opens an entry's clock gate also advances the Gray write pointer, so the word and the pointer change on the same clk_fe edge; clk_core reads a word only below the write pointer after its two synchronizer flops, and the clk_fe to clk_core paths are bounded at 1 ns"

# POWER
# The sustained-load window of the workload run gives the power for IR drop.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement by the flow; the RTL leaves scan_in unread and ties scan_out low, and with scan_en low every scan flop takes D"
