.. Copied from build/checks/port_slack/port_slack_shift_SS.rst, written by make port-slack
.. (scripts/timing) on run shaper_route_23 at commit 50a5097, with preeq_route_11,
.. second budget and the shift SDC's scan_en figure of 2,220 ps.

Partition port slack at SS in mode shift
========================================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode shift.
A group without a constrained path shows none. A note marks each group whose setup slack is
more than 25 ps worse flat than alone, which breaks the rule at SS.
Mode shift must time scan_en: a none in such a row, flat or alone, fails the check.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     9448.9      9423.8       292.9      136.3
u_preeq_0  eq_data    128   9629.8      9578.4       107.4      101.6
u_preeq_0  rst_n      1     9421.7      9237.9       344.6      50.3
u_preeq_0  scan_en    1     7484.5      6800.5       814.6      51.6
u_preeq_0  scan_in    6     9081.0      8980.4       159.3      27.1
u_preeq_0  scan_out   6     9069.0      9039.3       217.9      123.1
u_preeq_0  tap_addr   6     9443.3      9046.7       272.9      88.8
u_preeq_0  tap_read   1     9323.0      9324.8       481.7      157.5
u_preeq_0  tap_write  1     9392.3      9296.9       419.4      180.0
u_preeq_0  win_data   120   9501.1      9474.5       114.2      45.8
u_preeq_0  win_valid  1     9316.1      9317.6       483.0      95.0
u_preeq_1  eq_clip    5     9603.8      9423.8       166.3      136.3
u_preeq_1  eq_data    128   9629.8      9578.4       111.3      101.6
u_preeq_1  rst_n      1     9384.7      9237.9       367.8      50.3
u_preeq_1  scan_en    1     6810.5      6800.5       1344.3     51.6
u_preeq_1  scan_in    6     9163.9      8980.4       91.9       27.1
u_preeq_1  scan_out   6     9130.1      9039.3       184.2      123.1
u_preeq_1  tap_addr   6     9529.8      9046.7       222.3      88.8
u_preeq_1  tap_read   1     9433.7      9324.8       379.9      157.5
u_preeq_1  tap_write  1     9369.4      9296.9       431.1      180.0
u_preeq_1  win_data   120   9513.6      9474.5       121.2      45.8
u_preeq_1  win_valid  1     9451.4      9317.6       360.7      95.0
u_preeq_2  eq_clip    5     9581.0      9423.8       166.6      136.3
u_preeq_2  eq_data    128   9639.2      9578.4       103.3      101.6
u_preeq_2  rst_n      1     9420.1      9237.9       340.9      50.3
u_preeq_2  scan_en    1     7059.6      6800.5       1138.3     51.6
u_preeq_2  scan_in    6     9138.3      8980.4       102.1      27.1
u_preeq_2  scan_out   6     9117.4      9039.3       196.3      123.1
u_preeq_2  tap_addr   6     9515.6      9046.7       221.8      88.8
u_preeq_2  tap_read   1     9501.0      9324.8       316.2      157.5
u_preeq_2  tap_write  1     9404.2      9296.9       400.2      180.0
u_preeq_2  win_data   120   9614.2      9474.5       121.0      45.8
u_preeq_2  win_valid  1     9503.7      9317.6       310.7      95.0
u_preeq_3  eq_clip    5     9518.6      9423.8       220.0      136.3
u_preeq_3  eq_data    128   9633.1      9578.4       104.1      101.6
u_preeq_3  rst_n      1     9393.6      9237.9       362.7      50.3
u_preeq_3  scan_en    1     7232.9      6800.5       1019.7     51.6
u_preeq_3  scan_in    6     9078.0      8980.4       153.2      27.1
u_preeq_3  scan_out   6     9084.7      9039.3       223.0      123.1
u_preeq_3  tap_addr   6     9253.4      9046.7       309.5      88.8
u_preeq_3  tap_read   1     9360.0      9324.8       448.7      157.5
u_preeq_3  tap_write  1     9378.2      9296.9       433.0      180.0
u_preeq_3  win_data   120   9534.8      9474.5       116.7      45.8
u_preeq_3  win_valid  1     9384.7      9317.6       421.5      95.0
u_preeq_4  eq_clip    5     9564.1      9423.8       184.9      136.3
u_preeq_4  eq_data    128   9633.8      9578.4       112.5      101.6
u_preeq_4  rst_n      1     9416.5      9237.9       348.6      50.3
u_preeq_4  scan_en    1     7981.7      6800.5       417.6      51.6
u_preeq_4  scan_in    6     9126.8      8980.4       136.2      27.1
u_preeq_4  scan_out   6     9056.2      9039.3       218.9      123.1
u_preeq_4  tap_addr   6     9304.2      9046.7       338.8      88.8
u_preeq_4  tap_read   1     9367.2      9324.8       439.1      157.5
u_preeq_4  tap_write  1     9285.0      9296.9       515.0      180.0
u_preeq_4  win_data   120   9490.0      9474.5       125.0      45.8
u_preeq_4  win_valid  1     9295.9      9317.6       501.5      95.0
u_preeq_5  eq_clip    5     9691.0      9423.8       97.5       136.3
u_preeq_5  eq_data    128   9623.2      9578.4       104.4      101.6
u_preeq_5  rst_n      1     9377.6      9237.9       375.1      50.3
u_preeq_5  scan_en    1     7987.9      6800.5       418.9      51.6
u_preeq_5  scan_in    6     9188.4      8980.4       100.4      27.1
u_preeq_5  scan_out   6     9144.6      9039.3       191.0      123.1
u_preeq_5  tap_addr   6     9460.2      9046.7       245.3      88.8
u_preeq_5  tap_read   1     9466.9      9324.8       349.1      157.5
u_preeq_5  tap_write  1     9446.5      9296.9       368.8      180.0
u_preeq_5  win_data   120   9539.3      9474.5       118.5      45.8
u_preeq_5  win_valid  1     9460.2      9317.6       349.1      95.0
u_preeq_6  eq_clip    5     9690.6      9423.8       93.3       136.3
u_preeq_6  eq_data    128   9623.6      9578.4       102.1      101.6
u_preeq_6  rst_n      1     9415.7      9237.9       345.7      50.3
u_preeq_6  scan_en    1     7889.3      6800.5       497.7      51.6
u_preeq_6  scan_in    6     9180.5      8980.4       104.5      27.1
u_preeq_6  scan_out   6     9127.1      9039.3       180.4      123.1
u_preeq_6  tap_addr   6     9485.1      9046.7       214.6      88.8
u_preeq_6  tap_read   1     9456.3      9324.8       360.5      157.5
u_preeq_6  tap_write  1     9404.2      9296.9       404.8      180.0
u_preeq_6  win_data   120   9638.7      9474.5       121.2      45.8
u_preeq_6  win_valid  1     9522.1      9317.6       291.2      95.0
u_preeq_7  eq_clip    5     9539.7      9423.8       210.1      136.3
u_preeq_7  eq_data    128   9629.2      9578.4       104.5      101.6
u_preeq_7  rst_n      1     9391.0      9237.9       364.2      50.3
u_preeq_7  scan_en    1     7744.8      6800.5       609.3      51.6
u_preeq_7  scan_in    6     9107.0      8980.4       126.0      27.1
u_preeq_7  scan_out   6     9063.4      9039.3       234.2      123.1
u_preeq_7  tap_addr   6     9362.5      9046.7       338.7      88.8
u_preeq_7  tap_read   1     9338.7      9324.8       466.9      157.5
u_preeq_7  tap_write  1     9365.9      9296.9       442.6      180.0
u_preeq_7  win_data   120   9554.2      9474.5       122.8      45.8
u_preeq_7  win_valid  1     9493.8      9317.6       318.7      95.0
=========  =========  ====  ==========  ===========  =========  ==========  ====
