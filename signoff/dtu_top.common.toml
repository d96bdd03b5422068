# Bouar-DTU top level: the settings that both revisions share

[[mode]]
name = "func"
sdc = ["flow/constraints/dtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dtu_top.shift.sdc"]

# SRAMs inside the handler
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains 16 to 19 after synthesis, and the handlers' chains are joined to the top's scan ports; in RTL scan_out is tied low and scan_in is unread"

# Reserved and unused input bits
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ck_data[127]", "pl_hdr[5]", "pl_hdr[6]", "pl_hdr[7]",
  "pl_hdr[11]", "pl_hdr[12]", "pl_hdr[13]", "pl_hdr[14]", "pl_hdr[15]", "pl_hdr[16]", "pl_hdr[17]",
  "pl_hdr[18]", "pl_hdr[19]", "pl_hdr[20]", "pl_hdr[21]", "pl_hdr[22]", "pl_hdr[23]", "pl_hdr[24]",
  "pl_hdr[25]", "pl_hdr[26]", "pl_hdr[27]", "pl_hdr[28]", "pl_hdr[29]", "pl_hdr[30]", "pl_hdr[31]",
  "pl_hdr[77]", "pl_hdr[78]", "pl_hdr[79]", "pl_hdr[80]", "pl_hdr[81]", "pl_hdr[82]", "pl_hdr[83]",
  "pl_hdr[84]", "pl_hdr[85]", "pl_hdr[86]", "pl_hdr[87]", "pl_hdr[88]", "pl_hdr[89]", "pl_hdr[90]",
  "pl_hdr[91]", "pl_hdr[92]", "pl_hdr[93]", "pl_hdr[94]", "pl_hdr[95]", "pl_hdr[96]", "pl_hdr[97]",
  "pl_hdr[98]", "pl_hdr[99]", "pl_hdr[100]", "pl_hdr[101]", "pl_hdr[102]", "pl_hdr[103]", "pl_hdr[104]",
  "pl_hdr[105]", "pl_hdr[106]", "pl_hdr[107]", "pl_hdr[108]", "pl_hdr[109]", "pl_hdr[110]", "pl_hdr[111]",
  "pl_hdr[112]", "pl_hdr[113]", "pl_hdr[114]", "pl_hdr[115]", "pl_hdr[116]", "pl_hdr[117]", "pl_hdr[118]",
  "pl_hdr[119]", "pl_hdr[120]", "pl_hdr[121]", "pl_hdr[122]", "pl_hdr[123]", "pl_hdr[124]", "pl_hdr[125]",
  "pl_hdr[126]", "pl_hdr[127]"]
reason = "the header's bits 7 to 5, 31 to 11 and 127 to 77 and bit 127 of a fill are reserved and ignored, as the interface specification's header and fill tables say; the AHB-Lite slave treats SEQ as NONSEQ and BUSY as IDLE, so it reads only bit 1 of ahb_htrans"

# Handler scan inputs in the functional mode
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_handler*.scan_in"]
reason = "with scan_en at 0 every scan flop takes its D input, so the handlers' scan inputs reach no register in this mode; the handler's sign-off equivalence check proves its netlist with scan_en at 0 equal to the RTL, which does not read scan_in, and the constraints leave their setup paths out of this mode for that reason"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request"]
reason = "the access request crosses from hclk to clk through u_cfg_cdc.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack"]
reason = "the acknowledge crosses from clk to hclk through u_cfg_cdc.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
reason = "the core-ready flag is the core reset synchronizer's output and crosses to hclk through u_cfg_cdc.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.access_addr", "u_cfg_cdc.access_write", "u_cfg_cdc.access_wdata", "u_cfg_cdc.access_slot"]
reason = "address, data and staged slot are held in hclk from the request's launch until its acknowledge, and the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.done_error", "u_cfg_cdc.done_rdata"]
reason = "the response is held in clk when the access completes, together with the acknowledge, and the slave reads it only behind the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n asserts asynchronously and reaches the core reset synchronizer u_reset_sync and the clear of the core-ready synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_cdc.u_request_sync.*", "u_cfg_cdc.u_ack_sync.*"]
reason = "hresetn clears the request synchronizer in clk and the acknowledge synchronizer in hclk asynchronously; the request synchronizer's two resynchronizing flops are out of its reach"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.*", "u_cfg_cdc.*"]
reason = "the fabric releases hresetn synchronously to hclk, as AHB-Lite requires, and the SDC times it as an hclk input; the AHB-Lite slave and the hclk side of the crossing take it as a synchronous reset, so only its assertion is asynchronous, and that resets them at the next hclk edge"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "in test mode the reset synchronizers are bypassed and the reset pins reset the registers directly; both are held inactive while the chains shift"
