include = ["signoff/cotdr.limits.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cotdr/1_synth.v"
odb = "build/cotdr/7_final.odb"
gds = "build/cotdr/7_final.gds"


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
sdc = ["constraints/cotdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cotdr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tone_channel"
lef = "build/tone_channel/tone_channel.lef"
gds = "build/tone_channel/7_final.gds"
lib = { slow = "build/tone_channel/tone_channel_slow.lib", typical = "build/tone_channel/tone_channel_typ.lib", fast = "build/tone_channel/tone_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin and the top's four chains are stitched after global placement, replacing the RTL's tie on scan_out"

[[coverage.exclude]]
module = "drift_meas"
text = ["sum_bi <= start_1 ? (leak_1[1]", "sum_bq <= start_1 ? (leak_1[1]"]
reason = "a shot start never lies in the second half of the leak-through window, because the first half (LEAK_HALF of 1 or more samples) always comes before it"

[[coverage.exclude]]
module = "adc_settings"
text = ["default: begin"]
reason = "the state register takes only the three codes that its transitions write, so the default arm needs a code that only scan shift can load"

[[coverage.exclude]]
module = "reg_port"
text = ["default: begin"]
reason = "the adc transfer state takes only the three codes that its transitions write, so the default arm needs a code that only scan shift can load"

[[coverage.exclude]]
module = "shot_sequencer"
text = ["default: begin"]
reason = "the sequencer state takes only the five codes that its transitions write, so the default arm needs a code that only scan shift can load"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.g_read_gray_sync[*].u_sync.d", "u_adc_fifo.g_write_gray_sync[*].u_sync.d", "u_adc_fifo.lost_toggle", "u_reg_block.adc_ack", "u_reg_block.adc_request", "u_reg_block.core_ack", "u_reg_block.core_request", "u_reg_block.trace_done_toggle", "u_reg_block.u_core_registers.void_toggle"]
reason = "Gray-coded FIFO pointers, and the request, acknowledge and event toggles of the register transfers, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage", "u_event_reset.stage"]
reason = "reg_rst_n is asserted asynchronously and released through reset_sync in the reg domain, and in the core domain for the register events"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "core_rst_n is asserted asynchronously and released through reset_sync in the core domain"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset.stage", "u_write_reset.stage"]
reason = "adc_rst_n is asserted asynchronously and released through reset_sync, alone and together with the core reset for the FIFO write side"

[[crossing]]
scheme = "reset"
from = ["u_adc_fifo.u_active_sync.d", "u_adc_reset.stage[1]", "u_core_reset.stage[2]"]
reason = "synchronized resets of one domain reach only the reset synchronizers of another"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.g_word[*].word_q"]
to = ["pair_x", "pair_y"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.adc_status_word"]
to = ["u_reg_block.u_reg_port.dc_x", "u_reg_block.u_reg_port.dc_y", "u_reg_block.u_reg_port.irq_status", "u_reg_block.u_reg_port.pairs_lost"]
reason = "ADC status word, held in the adc domain and loaded in the reg domain after the synchronized acknowledge of the status transfer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.adc_settings_word"]
to = ["dc_shift", "gain_x", "gain_y"]
reason = "ADC settings word, held in the reg domain and loaded in the adc domain after the synchronized request of the settings transfer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.core_rdata"]
to = ["reg_rdata"]
reason = "core register read data, held in the core domain and loaded in the reg domain after the synchronized acknowledge of the access"

[[crossing]]
scheme = "qualified"
from = ["plan_addr", "plan_wdata", "plan_write", "u_reg_block.access_addr"]
reason = "address, write data and direction of a core register or plan access, held in the reg domain and used in the core domain after the synchronized request"
