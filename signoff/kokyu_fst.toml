include = ["signoff/kokyu_fst.limits.toml", "signoff/kokyu_fst.taps.toml"]
design = "design.json"

[files]
synth = "build/synth/kokyu_fst.v"
odb = "build/kokyu_fst/6_final.odb"
gds = "build/kokyu_fst/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# functional ports in the scan modes, where the tester drives and strobes
# them at the timing of the scan ports
[[timing.port]]
name = ["meas_valid", "meas_data*", "meas_ready", "bound_valid", "bound_data*", "bound_ready",
        "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ports without logic
[[allow]]
what = "constant_output"
names = ["bound_data[23]", "bound_data[24]", "bound_data[25]", "bound_data[26]", "bound_data[27]", "bound_data[28]",
         "bound_data[29]", "bound_data[30]", "bound_data[31]", "bound_data[45]", "bound_data[46]", "bound_data[47]"]
reason = "reserved fields of the boundary word, which the interface fixes at zero"

[[allow]]
what = "unread_input"
names = ["meas_data[42]", "meas_data[43]", "meas_data[44]", "meas_data[45]", "meas_data[46]", "meas_data[47]"]
reason = "reserved field of the measurement word, which the interface says is ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] matters"

# scan
[[inserted]]
stage = "synthesis"
hold = { "sg13g2_sdfrbpq_*/SCE" = 0 }
reason = "synthesis maps every flop of the scan groups to a mux-D scan flop, whose scan enable the RTL does not have"

[[inserted]]
stage = "layout"
hold = { scan_en = 0, "sg13g2_sdfrbpq_*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the chains are stitched after global placement, and only then do scan_in and scan_out reach the flops; scan_out takes the last flop through an AND gate with test_mode"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and enters the two-stage reset synchronizer of test_clocks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds rst_n steady in both scan modes, and the reset synchronizer is part of a scan group"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["regs.ahb_reset_sync.first_stage"]
reason = "hresetn resets the AHB slave directly and reaches the core only as a reset indication through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift", "capture"]
reason = "in the scan modes the tester applies hresetn with the other inputs, at the scan ports' timing, before the capture pulse"

[[crossing]]
scheme = "synchroniser"
from = ["regs.core_busy"]
reason = "the core's reset and clear indication reaches the AHB slave through a two-stage synchronizer"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.bridge_request"]
reason = "request toggle of the register bridge"

[[crossing]]
scheme = "synchroniser"
from = ["regs.bridge_acknowledge"]
reason = "acknowledge toggle of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.bridge_address", "ahb_slave.bridge_write", "ahb_slave.bridge_wdata"]
reason = "held by the AHB slave from the request toggle until the acknowledge returns, and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.bridge_rdata", "regs.bridge_error"]
reason = "held by the core from the acknowledge toggle until the next request, and taken by the AHB slave only after its synchronized acknowledge"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["regs.irq_level"]
reason = "interrupt level, formed in the core clock domain"
