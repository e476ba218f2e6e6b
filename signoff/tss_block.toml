# Modes, scan, netlist structure and crossings of the block tss, shared by release 1.0 and the ECO

[[mode]]
name = "func"
sdc = ["flow/constraints/tss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tss_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst"]
reason = "every burst starts on a 32-byte beat, is at most 16 beats long, and uses 32-byte INCR transfers"

[[allow]]
what = "constant_output"
names = ["cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "reserved fields of the completion word, which are 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test-mode input of the interface; the block has no test-mode logic (every reset is synchronous and the scan flops need no bypass), so only scan_en is read"

# Clock-domain crossings (functional mode)
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_credit.old_clear", "g_port[*].u_credit.rrdy_gray", "g_port[*].u_credit.rrdy_count[3]", "g_port[*].u_issue.beat_fifo.rd_gray", "g_port[*].u_issue.beat_fifo.wr_gray", "g_port[*].u_issue.desc_fifo.rd_gray", "g_port[*].u_issue.desc_fifo.wr_gray", "u_registers.reg_rsp_valid", "u_ring.reg_req_valid"]
reason = "Gray pointers of the dual-clock FIFOs and the R_RDY count, the old-frame clear, and the request and answer valid bits of the register ring, each into a two-stage synchronizer. The top bit of a Gray count equals the binary count's, so synthesis may merge rrdy_gray[3] into rrdy_count[3] and the synchronizer then takes that register"

[[crossing]]
scheme = "reset"
from = ["*mac_reset_flag", "*core_reset_flag"]
reason = "reset state of the MAC and core domains, seen by the other domains through a two-stage synchronizer; synthesis may merge the equal flags of the units into one register"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reg_rsp_data", "u_registers.reg_rsp_status"]
reason = "the register file holds its answer until the request falls; the ring node takes it only once the synchronized reg_rsp_valid is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_req_addr", "u_ring.reg_req_write", "u_ring.reg_req_wdata"]
reason = "the ring node holds its request until the answer is seen; the register file takes it only once the synchronized reg_req_valid is seen"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_issue.desc_fifo.storage[*].row", "g_port[*].u_issue.beat_fifo.storage[*].row"]
reason = "dual-clock FIFO rows, read only after the synchronized Gray write pointer has passed them"

[power]
workload = "test=workload,seed=1"
