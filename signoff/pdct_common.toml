# Sign-off settings that every release and both speed grades share
patience = 3

# Behavioural SRAM models of our own: registered read, a write replaces the word.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Scan ports rest in the functional mode; their first and last flops still get the tester's quarter period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_core.config_ack", "u_cdc_core.core_alive", "u_cdc_core.core_up", "u_cdc_core.read_ack",
        "u_cdc_fabric.config_request", "u_cdc_fabric.fabric_up", "u_cdc_fabric.read_request"]
reason = "request, acknowledge and reset-status levels of the two four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fabric.config_hold"]
to = ["u_cdc_core.config_copy"]
reason = "configuration word held stable from before the request until the acknowledge, loaded by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fabric.read_index_hold"]
to = ["u_cdc_core.count_index"]
reason = "counter index held stable from before the read request until the acknowledge, taken by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_core.read_data_hold"]
to = ["u_ahb.hrdata"]
reason = "counter value held stable from before the acknowledge until the request falls, taken by the synchronized acknowledge"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = [
         "ev_data[101]", "ev_data[102]", "ev_data[103]", "ev_data[104]", "ev_data[105]", "ev_data[106]",
         "ev_data[107]", "ev_data[108]", "ev_data[109]", "ev_data[110]", "ev_data[111]", "ev_data[112]",
         "ev_data[113]", "ev_data[114]", "ev_data[115]", "ev_data[116]", "ev_data[117]", "ev_data[118]",
         "ev_data[119]", "ev_data[120]", "ev_data[121]", "ev_data[122]", "ev_data[123]", "ev_data[124]",
         "ev_data[125]", "ev_data[126]", "ev_data[127]"]
reason = "reserved bits of the event word, ignored by the specification's event layout"

[[allow]]
what = "unread_input"
names = [
         "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
         "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "upper half of the write data, which no register of the sixteen-bit register map stores"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes no bursts, so only htrans[1] tells a transfer from an idle or busy cycle"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "pdct_ahb"
text = ["default: ;"]
reason = "write_select only holds haddr[4:2] of an accepted write, and a write is accepted only for the six configuration registers (codes 0 and 2 to 6), each of which has its own case item"

[[coverage.exclude]]
module = "pdct_ahb"
text = ["default: begin"]
reason = "phase resets to PHASE_IDLE and is only ever assigned one of its three named codes, so the fourth code of the two-bit state never occurs"

[[coverage.exclude]]
module = "pdct_wheel_slots"
text = ["default: begin"]
reason = "state resets to SLOTS_IDLE and is only ever assigned one of its six named codes, so the two spare codes of the three-bit state never occur"
