# clock
set func_period 1000                 ;# clk in mode func, ps
set shift_period 10000               ;# clk in mode shift
set setup_uncertainty 30             ;# jitter and skew left after the tree
set hold_uncertainty 8
set ocv_derate 0.05                  ;# early and late, on cells and nets
set typical_only_derate 0.10         ;# the tap macro has a typical view only

# partition clock, planned pin to the mean of its registers (150 to 210 ps)
set preeq_clock_latency 180

# partition ports, first budget, counted from the mean register clock arrival
set preeq_input_max 650              ;# the top's share of a path into the partition
set preeq_output_max 650             ;# the top's share of a path out of it
set preeq_input_min 50               ;# top launch register clock-to-output at FF (35 ps) and its shortest wire
set preeq_output_min 0               ;# the top's return capture registers carry their own hold

# partition port electrical
set preeq_clock_driver BUFx4_ASAP7_75t_R   ;# last stage of the top's clock branch
set preeq_input_driver BUFx2_ASAP7_75t_R   ;# a top register or repeater on every signal
set preeq_output_load 4.0            ;# fF, a repeater input and 20 um of channel wire

# top ports
set link_input_max 450               ;# enc_*, the encoder's share of the link
set link_input_min 0
set request_output_max 400           ;# fmt_req_*
set request_output_min 0
set sample_output_max 550            ;# smp_*, the interpolator sits across a channel
set sample_output_min 0
set scan_input_max 450               ;# scan_in, treated like the link
set scan_input_min 0
set scan_output_max 550              ;# scan_out, treated like the samples
set scan_output_min 0
set reset_max_delay 500              ;# rst_n pin to the first synchronizer stage

# top port electrical
set shaper_clock_driver BUFx4_ASAP7_75t_R
set shaper_input_driver BUFx2_ASAP7_75t_R
set shaper_output_load 4.0
