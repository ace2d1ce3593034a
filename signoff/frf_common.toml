# Settings that the base and both ECO revisions share

# The kit's main DRC rules, as at a release. The extra rule groups took over
# an hour on this die in a single thread and are left out, as a release
# run of over 10,000 cells leaves them out.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/frf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frf_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and are stitched after placement"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the flow platform's copy of the SRAM Liberty, which sign-off reads, gives A_DOUT max_capacitance \"6.4e-14\", farads in a 1 pF unit, so 6.4e-14 pF; the kit's own Liberty gives 0.064 pF (64 fF), where the tables end, and the SDC sets that"

# Scan ports, in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# In the test modes the functional ports keep their func budgets
[[timing.port]]
name = "bin_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# Package tables
[[coverage.exclude]]
module = "frf_pkg"
reason = "static slot and bank tables, called only with constant arguments (phases and lanes unrolled in generate loops), so Verilator folds every call and no point in them is reached at run time; the rows for LANES = 2 are exercised through the lanes and banks that use them"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["ahb_readyout", "ahb_resp"]
reason = "the slave has no wait states and never answers with an error, so HREADYOUT is tied high and HRESP low, as AHB-Lite allows"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_burst", "ahb_prot"]
reason = "the registers are whole words at word addresses, a transfer is told from IDLE and BUSY by HTRANS[1] alone, and burst type and protection change nothing in this slave"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "every writable register field lies in bits 7 to 0 (CTRL and AVERAGES), and the upper bits are reserved"

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "test_mode bypasses the reset synchronizer, so in capture the tester drives rst_n straight to the core's resets and changes it only with the clocks stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.u_sync.q", "u_reset_sync.u_sync.stage1"]
reason = "rst_n is asserted asynchronously and released through the two-stage frf_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req", "u_cfg_cdc.u_req_sync.q", "u_input.cfg_want", "u_status_cdc.core_ready", "u_status_cdc.req", "u_status_cdc.u_req_sync.q"]
reason = "request, acknowledge and want flags of the configuration and status handshakes, each into a two-stage frf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_avg_m1", "u_cfg_cdc.held_one_ref", "u_cfg_cdc.held_run", "u_cfg_cdc.held_stop"]
reason = "configuration held in the hclk domain for the whole transfer and taken into the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held_solver_busy", "u_status_cdc.held_singular", "u_status_cdc.held_seq_errors", "u_status_cdc.held_running", "u_status_cdc.held_in_frame", "u_status_cdc.held_frames", "u_status_cdc.held_avg_done"]
reason = "status snapshot held in the core domain and copied into the hclk domain only on the synchronized request of the snapshot handshake"
