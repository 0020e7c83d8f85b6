.. Copied from build/checks/port_slack/port_slack_shift_FF.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_23 at commit 50a5097, with preeq_route_11,
.. second budget and the shift SDC's scan_en figure of 2,220 ps.

Partition port slack at FF in mode shift
========================================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode shift.
A group without a constrained path shows none. A note marks each group whose hold slack is
more than 25 ps worse flat than alone, which breaks the rule at FF.
Mode shift must time scan_en: a none in such a row, flat or alone, fails the check.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     9624.1      9530.5       200.1      48.3
u_preeq_0  eq_data    128   9800.7      9720.4       38.5       8.4
u_preeq_0  rst_n      1     9704.1      9292.0       159.3      45.5
u_preeq_0  scan_en    1     8173.4      7100.3       506.0      48.3
u_preeq_0  scan_in    6     9259.7      9079.7       90.8       10.1
u_preeq_0  scan_out   6     9213.9      9124.2       116.5      76.1
u_preeq_0  tap_addr   6     9684.8      9101.2       152.4      82.5
u_preeq_0  tap_read   1     9582.1      9393.5       283.5      139.5
u_preeq_0  tap_write  1     9643.0      9365.4       233.3      161.7
u_preeq_0  win_data   120   9759.1      9575.0       43.0       12.3
u_preeq_0  win_valid  1     9598.1      9390.1       269.5      74.1
u_preeq_1  eq_clip    5     9758.3      9530.5       100.1      48.3
u_preeq_1  eq_data    128   9791.9      9720.4       56.7       8.4
u_preeq_1  rst_n      1     9696.1      9292.0       167.9      45.5
u_preeq_1  scan_en    1     7714.7      7100.3       853.1      48.3
u_preeq_1  scan_in    6     9337.8      9079.7       45.0       10.1
u_preeq_1  scan_out   6     9268.2      9124.2       96.4       76.1
u_preeq_1  tap_addr   6     9756.9      9101.2       86.1       82.5
u_preeq_1  tap_read   1     9677.4      9393.5       204.2      139.5
u_preeq_1  tap_write  1     9676.0      9365.4       206.8      161.7
u_preeq_1  win_data   120   9777.5      9575.0       32.7       12.3
u_preeq_1  win_valid  1     9700.4      9390.1       183.8      74.1
u_preeq_2  eq_clip    5     9754.6      9530.5       93.0       48.3
u_preeq_2  eq_data    128   9798.2      9720.4       47.0       8.4
u_preeq_2  rst_n      1     9711.5      9292.0       152.7      45.5
u_preeq_2  scan_en    1     7855.8      7100.3       740.4      48.3
u_preeq_2  scan_in    6     9311.6      9079.7       49.1       10.1
u_preeq_2  scan_out   6     9252.2      9124.2       101.1      76.1
u_preeq_2  tap_addr   6     9752.0      9101.2       85.5       82.5
u_preeq_2  tap_read   1     9722.4      9393.5       166.9      139.5
u_preeq_2  tap_write  1     9702.0      9365.4       184.3      161.7
u_preeq_2  win_data   120   9806.8      9575.0       37.2       12.3
u_preeq_2  win_valid  1     9732.0      9390.1       154.3      74.1
u_preeq_3  eq_clip    5     9693.9      9530.5       144.2      48.3
u_preeq_3  eq_data    128   9791.6      9720.4       47.2       8.4
u_preeq_3  rst_n      1     9707.1      9292.0       153.0      45.5
u_preeq_3  scan_en    1     8019.1      7100.3       620.4      48.3
u_preeq_3  scan_in    6     9281.2      9079.7       70.8       10.1
u_preeq_3  scan_out   6     9205.5      9124.2       137.6      76.1
u_preeq_3  tap_addr   6     9579.6      9101.2       144.9      82.5
u_preeq_3  tap_read   1     9631.9      9393.5       239.9      139.5
u_preeq_3  tap_write  1     9663.6      9365.4       215.1      161.7
u_preeq_3  win_data   120   9779.0      9575.0       29.9       12.3
u_preeq_3  win_valid  1     9661.9      9390.1       214.0      74.1
u_preeq_4  eq_clip    5     9721.5      9530.5       125.0      48.3
u_preeq_4  eq_data    128   9797.5      9720.4       47.1       8.4
u_preeq_4  rst_n      1     9701.7      9292.0       161.0      45.5
u_preeq_4  scan_en    1     8499.7      7100.3       255.0      48.3
u_preeq_4  scan_in    6     9303.9      9079.7       68.7       10.1
u_preeq_4  scan_out   6     9196.4      9124.2       121.8      76.1
u_preeq_4  tap_addr   6     9587.5      9101.2       184.3      82.5
u_preeq_4  tap_read   1     9619.9      9393.5       250.6      139.5
u_preeq_4  tap_write  1     9566.5      9365.4       294.2      161.7
u_preeq_4  win_data   120   9760.2      9575.0       35.2       12.3
u_preeq_4  win_valid  1     9594.9      9390.1       271.7      74.1
u_preeq_5  eq_clip    5     9822.1      9530.5       48.2       48.3
u_preeq_5  eq_data    128   9790.9      9720.4       48.1       8.4
u_preeq_5  rst_n      1     9685.6      9292.0       178.6      45.5
u_preeq_5  scan_en    1     8521.7      7100.3       245.9      48.3
u_preeq_5  scan_in    6     9336.4      9079.7       44.6       10.1
u_preeq_5  scan_out   6     9272.6      9124.2       90.8       76.1
u_preeq_5  tap_addr   6     9700.8      9101.2       120.2      82.5
u_preeq_5  tap_read   1     9701.7      9393.5       184.9      139.5
u_preeq_5  tap_write  1     9681.0      9365.4       200.9      161.7
u_preeq_5  win_data   120   9787.5      9575.0       36.1       12.3
u_preeq_5  win_valid  1     9711.8      9390.1       171.9      74.1
u_preeq_6  eq_clip    5     9817.0      9530.5       48.0       48.3
u_preeq_6  eq_data    128   9784.6      9720.4       50.7       8.4
u_preeq_6  rst_n      1     9711.7      9292.0       151.8      45.5
u_preeq_6  scan_en    1     8456.3      7100.3       293.4      48.3
u_preeq_6  scan_in    6     9340.0      9079.7       46.9       10.1
u_preeq_6  scan_out   6     9253.8      9124.2       94.3       76.1
u_preeq_6  tap_addr   6     9717.9      9101.2       97.1       82.5
u_preeq_6  tap_read   1     9713.7      9393.5       172.5      139.5
u_preeq_6  tap_write  1     9680.3      9365.4       201.4      161.7
u_preeq_6  win_data   120   9822.7      9575.0       33.9       12.3
u_preeq_6  win_valid  1     9757.2      9390.1       128.9      74.1
u_preeq_7  eq_clip    5     9699.6      9530.5       141.4      48.3
u_preeq_7  eq_data    128   9792.1      9720.4       41.8       8.4
u_preeq_7  rst_n      1     9702.7      9292.0       157.4      45.5
u_preeq_7  scan_en    1     8351.3      7100.3       366.8      48.3
u_preeq_7  scan_in    6     9298.9      9079.7       53.7       10.1
u_preeq_7  scan_out   6     9202.3      9124.2       143.8      76.1
u_preeq_7  tap_addr   6     9619.7      9101.2       177.6      82.5
u_preeq_7  tap_read   1     9625.8      9393.5       245.8      139.5
u_preeq_7  tap_write  1     9632.3      9365.4       238.1      161.7
u_preeq_7  win_data   120   9783.8      9575.0       34.1       12.3
u_preeq_7  win_valid  1     9743.3      9390.1       143.2      74.1
=========  =========  ====  ==========  ===========  =========  ==========  ====
