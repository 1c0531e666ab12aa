[[mode]]
name = "func"
sdc = ["constraints/ankaa_kf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ankaa_kf.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_accum0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; the stitch puts the top's own flops between scan_in and the first partition's scan_in, which only shift reads"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_clk", "scan_lockup_pclk"]
reason = "The scan stitch puts a lockup latch where chain 15 passes from the clk flops to the pclk flops and another where it passes back, so that shift holds across the two clocks. Their outputs feed only scan inputs, so they carry no function."

# Crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regfile.acknowledge"]
reason = "The four-phase APB handshake: request into clk and acknowledge back into pclk, each through a two-flop synchronizer (Ankaa-KF interface, section 'APB')."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer (Ankaa-KF interface, section 'Resets')."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.meta", "u_apb_reset.u_sync.meta"]
reason = "presetn is released through one synchronizer in pclk for the APB slave and one in clk for the clk end of the handshake (Ankaa-KF interface, section 'Resets')."

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata"]
reason = "The request word is loaded in pclk before request rises and held until the acknowledge returns, so the clk side reads it only after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_data", "u_regfile.response_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "The response is loaded in clk before the acknowledge rises and held until request falls, and pclk captures it only when the synchronized acknowledge completes the access."

[[crossing]]
scheme = "other"
from = ["scan_lockup_clk"]
to = ["u_accum0.scan_in"]
reason = "A scan path: the lockup latch after the pclk flops of chain 15 feeds only the scan input of the partition's first flop, which takes it only in shift, when both clocks run as one shift clock."
