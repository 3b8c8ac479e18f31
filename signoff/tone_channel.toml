include = ["signoff/tone_channel.limits.toml"]
design = "designs/tone_channel.json"

[files]
synth = "build/tone_channel/1_synth.v"
odb = "build/tone_channel/7_final.odb"
gds = "build/tone_channel/7_final.gds"


# one Liberty release everywhere: the kit's standard cells, as the flow, the views and
# flat timing read them
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/tone_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_channel_shift.sdc"]

# port budgets: every port lands on or leaves a flop on both sides, so each side gets half
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin and the chains are stitched after global placement, replacing the RTL's tie on scan_out"

[[coverage.exclude]]
module = "drift_meas"
text = ["sum_bi <= start_1 ? (leak_1[1]", "sum_bq <= start_1 ? (leak_1[1]"]
reason = "a shot start never lies in the second half of the leak-through window, because the first half (LEAK_HALF of 1 or more samples) always comes before it"

[[fault]]
name = "four_state_unreset_index"
patch = "tests/faults/four_state_unreset_index.patch"
command = "python3 scripts/four_state.py tone_channel --out four_state_fault"
says = "bins_done = x"

[[fault]]
patch = "tests/faults/fir_no_saturation.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/sram_hold_ignored_bank1.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/sram_hold_stuck_in_test_mode.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/bin_read_bit38_low.patch"
fails = "bench:run/test=full"
