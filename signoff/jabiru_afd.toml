# Jabiru-AFD top level
include = ["signoff/jabiru_afd.limits.toml", "signoff/jabiru_afd.power.toml"]
design = "designs/jabiru_afd.json"
patience = 4

[files]
synth = "build/jabiru_afd/1_synth.v"
odb = "build/jabiru_afd/8_final.odb"
gds = "build/jabiru_afd/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jabiru_afd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jabiru_afd.shift.sdc"]

[[macro]]
name = "afd_lane"
lef = "build/afd_lane/views/afd_lane.lef"
gds = "build/afd_lane/8_final.gds"
lib = { slow = "build/afd_lane/views_final/afd_lane_SS.lib", typical = "build/afd_lane/views_final/afd_lane_TT.lib", fast = "build/afd_lane/views_final/afd_lane_FF.lib" }

[[macro]]
name = "afd_fairshare"
lef = "build/afd_fairshare/views/afd_fairshare.lef"
gds = "build/afd_fairshare/8_final.gds"
lib = { slow = "build/afd_fairshare/views_final/afd_fairshare_SS.lib", typical = "build/afd_fairshare/views_final/afd_fairshare_TT.lib", fast = "build/afd_fairshare/views_final/afd_fairshare_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Scan ports in the functional mode and functional ports in the shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each synchronized by two flops of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_apb_sync.sync_out_reg"]
reason = "the APB slave's synchronized reset, synchronized again by two flops of clk as the reset of the clk half of the register handshake, so that the clk half enters and leaves the APB reset after the slave"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_reg", "u_handshake.ack_reg"]
reason = "the register handshake's request and acknowledge, each synchronized by two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address[*]_reg", "u_apb_slave.request_wdata[*]_reg", "u_apb_slave.request_write_reg"]
reason = "the APB request is held in pclk until acknowledged and taken in clk only under the access valid that follows the synchronized request; in the APB reset, which reaches the clk half after the slave, the slave reloads it only from the bus that the master holds for its pending access"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.ack_rdata[*]_reg", "u_handshake.ack_error_reg"]
reason = "read data and error are held in clk until released, also through an APB reset, which reaches the clk half only after the slave, and are taken in pclk only when the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_fairshare.scan_in", "u_lane*.scan_in"]
reason = "scan_in moves only in shift mode; in func scan_en = 0 holds every scan mux off and the constraints set scan_in false"

[[crossing]]
scheme = "other"
from = ["u_lane*.verdict"]
to = ["u_east_station.verdict_data[*]_reg"]
reason = "synchronous on clk: the lane registers its verdict on its gated clk, and the top times the path with the lane's view"

# APB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]"]
reason = "register accesses are word aligned"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on PSEL, and the handshake with the clk half takes several pclk cycles, so PREADY rises only in the access phase"
