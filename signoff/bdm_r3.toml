include = ["signoff/bdm_150.limits.toml", "signoff/feed_points.toml"]
name = "bdm-r3"
design = "$design"
patience = 4

# The design can be pointed at a patched copy with -D design=FILE
[vars]
design = "design.json"
results = "build/flow/results/ihp-sg13g2/bdm/r3_eco"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# The base of record: every instance, pin and GDS layer of the routed layout
[[rebuilt]]
committed = "flow/release_3_0_base.txt"
built = "build/base/r3.txt"

[[mode]]
name = "func"
sdc = ["constraints/bdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bdm_capture.sdc"]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Resets in functional mode, a fifth of their own clock's period
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 1.333]

[[timing.port]]
name = ["rst_smp_n"]
modes = ["func"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 4.0]

# Scan ports, on clk_core in both modes
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]

# Scan modes keep the functional budgets
[[timing.port]]
name = ["rst_core_n", "rst_smp_n", "hresetn"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["smp_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dec_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = [
  "u_event_fifo.write_gray_q", "u_event_fifo.write_binary_q[2]",
  "u_event_fifo.read_gray_q", "u_event_fifo.read_binary_q[2]",
  "u_ahb_regs.u_desc_fifo.write_gray_q", "u_ahb_regs.u_desc_fifo.write_binary_q[2]",
  "u_ahb_regs.u_desc_fifo.read_gray_q", "u_ahb_regs.u_desc_fifo.read_binary_q[2]",
  "u_ahb_regs.u_result_fifo.write_gray_q", "u_ahb_regs.u_result_fifo.write_binary_q[2]",
  "u_ahb_regs.u_result_fifo.read_gray_q", "u_ahb_regs.u_result_fifo.read_binary_q[2]",
  "u_sequencer.release_toggle", "u_ahb_regs.control_q[0]",
]
reason = "Gray pointers of the three queues (synthesis keeps the top bit once, in the binary count), the bank release toggles and the quasi-static CONTROL.ENABLE, each into a two-stage bdm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.g_word*.word_q", "u_ahb_regs.u_desc_fifo.g_word*.word_q", "u_ahb_regs.u_result_fifo.g_word*.word_q"]
reason = "queue words are written a whole pointer synchronization before the reading clock selects them with its own read pointer, which moves only on the synchronized write pointer"

# The SRAMs carry sample data from clk_smp writes to clk_core reads inside
# the macro, where this check does not look, so they have no entry. A bank
# pair is read only after its event has crossed the event queue.

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = [
  "u_ahb_regs.hreadyout*", "u_ahb_regs.hresp*", "u_ahb_regs.hrdata*", "u_ahb_regs.error_first_q*",
  "u_ahb_regs.desc_write_q*", "u_ahb_regs.control_write_q*", "u_ahb_regs.status_write_q*",
  "u_ahb_regs.reset_seen_q*",
]
modes = ["func"]
reason = "hresetn clears the AHB response registers and RESET_SEEN directly, so that a transfer on the first hclk edge after reset is answered; AHB releases hresetn just after an hclk edge, and the functional SDC times that release against hclk (input delay 0 to 4 ns) as recovery and removal on these registers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "hresetn"]
modes = ["func"]
reason = "each raw reset clears its own domain's synchronizers and is released through its bdm_reset_sync, and enters the other two domains as data of a two-stage bdm_sync; the AHB response registers on hresetn are the entry above"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode every reset synchronizer passes its own raw reset, which the tester holds high while it shifts and captures"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a chain changes clock tree or enters or leaves the read_capture group"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
  "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the slave takes single transfers of registers at most 12 bits wide, so burst type, protection, the low transfer-type bit and the upper write data are not used"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Release 2.0 comparison, read checks and clock-gate idle checks
# tb/bdm_r20_check.sv drives release 2.0's RTL beside dut and compares, in
# order, the framing of every decoder symbol and every result record read
# over the bus, in the fields that release 3.0's repairs leave as they were
# (snr, amp_b, weight_a, and inc_fine at a negative bank lag, are left out).
# Word 7 of a combined pair is held to the cycle ledger instead.
# tb/bdm_read_check.sv holds each macro to its two-cycle read, and
# tb/bdm_gating_idle.sv holds every gate added in release 2.0 to its idle
# phase, with the tails of release 3.0.
# Runs of the locked bench left out, because their outputs depend on timing:
# - the drops case, whose decoder hold starts at a symbol of dut, so release
#   2.0 frees the pair of burst 5 earlier and captures burst 7, which dut drops
# - the three reset runs, in which a reset cuts a burst's symbols where each
#   copy's own latency has brought it
# - the bus run, which searches no burst and probes the result queue while
#   release 2.0 may already hold a result that dut does not
# - the second window run, to keep the bench within its time, since the first
#   covers the same steps
# - the queue_full_start case, where release 2.0 still opens a dropped burst
[[extra_bench]]
top = "bdm_tb"
files = [
  "tb/bdm_tb.sv", "tb/reference_r20/*.sv", "tb/bdm_r20_macro.sv", "tb/bdm_r20_check.sv", "tb/bdm_read_check.sv",
  "tb/bdm_gating_idle.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +case=workload",
  "+test=case +case=unequal_snr,start_offset",
  "+test=case +case=edge_lags,low_level,freq_between_bins,window_error",
  "+test=case +case=negative_lags,weak_beam_a,missed_window",
  "+test=case +case=reset_mid_burst,reset_mid_search",
  "+test=case +case=start_offset,reset_mid_search +ready=random +ready_pct=70 +drift_ps=3 +segment_reset=hresetn +seed=6",
  "+test=sweep +case=start_offset +seed=4",
  "+test=window +reset=both +case=unequal_snr +seed=11",
]

# Faults
[[fault]]
patch = "tests/faults/hold_gate_late.patch"
fails = "bench"

[[fault]]
name = "read_twice"
patch = "tests/faults/read_twice.patch"
command = "bash tests/proof/run.sh"
says = "property no_read_on_consecutive_edges failed"

[[fault]]
name = "capture_early"
patch = "tests/faults/capture_early.patch"
command = "bash tests/proof/run.sh"
says = "property capture_on_second_edge failed"

[[fault]]
name = "capture_early_bench"
patch = "tests/faults/capture_early.patch"
fails = "bench"

# Release 3.0 keeps release 2.0's power goal, on the workload at 150 MHz
[[goal]]
figure = "power_mw"
max = 57.5
