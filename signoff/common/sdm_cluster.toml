[files]
synth = "build/sdm_cluster/1_synth.v"
def = "build/sdm_cluster/6_final.def"
gds = "build/sdm_cluster/6_final.gds"

# Shift mode times every port at 10 ns; the equalizer, decoder and APB budgets of the specification bind in func and
# lowpower only, and the tester's ports take the same share of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after the first global placement; the RTL ties their outputs low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file completes every APB transfer without wait states, so PREADY is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, so address bits 1:0 are ignored, and no register has a writable bit above bit 2 but the clear of PWR_STATUS[9]"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pm_pwr_good"]
to = ["u_power_seq.u_sync_pwr_good.first_stage"]
reason = "power good from the chip power manager, an outside pin asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.load_request", "u_power_seq.quiet_request", "u_power_seq.run_request", "u_settings_sync.load_acknowledge", "u_tile_ctrl.report_active", "u_tile_ctrl.report_quiet", "u_tile_ctrl.report_running", "u_tile_ctrl.report_up"]
reason = "level requests and reports between the sequencer and the clk-side tile control, and the four-phase settings handshake; every one is a single register that holds its value for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.isolation_open_q"]
to = ["u_sync_isolation.first_stage"]
reason = "the isolation state for the clk-side status copies, a single register that holds its value for many cycles of clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_copy_*.toggle"]
stages = 3
reason = "each held status copy's toggle, a single register that changes once a load; the third stage lets the synchronized supply flag clear the capture before a load made as the clamps close at a supply fault arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_capture_*.reference_q"]
to = ["u_status_copy_*.u_sync_acknowledge.first_stage"]
reason = "each status capture's acknowledge, its toggle reference, a single register that follows the copy's synchronized toggle and changes once a load"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.first_stage", "u_reset_sync_clk.second_stage", "u_reset_sync_power_apb.first_stage", "u_reset_sync_power_apb.second_stage", "u_reset_sync_power_clk.first_stage", "u_reset_sync_power_clk.second_stage"]
reason = "the main reset asserts asynchronously and is released through two-flop synchronizers, alone on clk and with apb_rst_n for the power state"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset_sync_apb.first_stage", "u_reset_sync_apb.second_stage", "u_reset_sync_power_apb.first_stage", "u_reset_sync_power_apb.second_stage", "u_reset_sync_power_clk.first_stage", "u_reset_sync_power_clk.second_stage"]
reason = "the APB reset asserts asynchronously and is released through two-flop synchronizers, alone on apb_clk and with rst_n for the power state"

[[crossing]]
scheme = "static"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the reset synchronizers pass both resets straight to the registers that they reset, so that the tester controls reset; the tester changes them only with both test clocks stopped and holds them through every shift and capture"

[[crossing]]
scheme = "qualified"
from = ["u_status_copy_*.word", "u_status_copy_*.version", "u_status_copy_*.start"]
to = ["u_status_capture_*.word", "u_status_capture_*.version", "u_status_capture_*.start_q", "u_status_capture_*.last_start_q", "u_status_capture_*.armed"]
reason = "a held copy changes only with its toggle, and after each load it holds until the APB side's acknowledge has passed two flops on clk; the APB side takes it, and raises that acknowledge, only in the cycle after the load's toggle has passed three flops, so the copy is stable from three apb_clk edges before the take until at least two clk edges after it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.applied"]
to = ["u_settings_sync.settings_q"]
reason = "the applied settings change only while the four-phase request and acknowledge are both low, and the clk side loads them on the synchronized rising request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "the tiles' chain inputs carry data only in shift mode; in func and lowpower scan_en is held low and the scan inputs are static"

[[crossing]]
scheme = "other"
from = ["pm_pwr_good"]
to = ["u_power_seq.supply_good"]
reason = "a supply fault clears this always-on flop asynchronously so that the clamps close at once, however short the fall; the flop is synchronized again before the sequencer reads it"

[[crossing]]
scheme = "other"
from = ["u_power_seq.isolation_open_q", "u_power_seq.supply_good"]
to = ["scan_out", "u_return.eq_dec", "u_return.fec_llr", "u_return.fec_llr_valid"]
reason = "the clamp enable changes only while the synchronized quiet flag forces the return registers' inputs to 0, except at a supply fault, when the clamps close at once and groups in flight are lost; the scan outputs are read only in shift mode, where the clamps are held open"

[[crossing]]
scheme = "other"
from = ["u_power_seq.isolation_open_q", "u_power_seq.supply_good"]
to = ["u_status_copy_*.word", "u_status_copy_*.version", "u_status_copy_*.reference_q", "u_status_copy_*.toggle", "u_status_copy_*.u_gate_copy.u_icg.ENA"]
reason = "a status copy loads only after the isolation state has been open through its synchronizer for a cycle, so never while the clamps open; when they close, by isolation or at a supply fault, a load may take clamped or mixed bits, and the APB side takes a load only once its toggle has passed three flops, so its enable has fallen first (in the same apb_clk edge for isolation, through the two-flop supply flag at a fault, at the arming too), and the tile's next start loads the copy again"

[[crossing]]
scheme = "static"
from = ["u_tile_*.sts_word"]
to = ["u_status_copy_*.word"]
reason = "bits 7, 15, 23 and 31 of a tile's status word are tied to 0 inside the tile, so its timing views give them no arc and they are taken as asynchronous; the other bits are timed on clk"
