.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_12 and preeq_route_7, second budget
.. with the func scan input figure of 755 ps.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none. A note marks each group whose setup slack is
more than 25 ps worse flat than alone, which breaks the rule at SS.

=========  =========  ====  ==========  ===========  =========  ==========  ======================
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ======================
u_preeq_0  eq_clip    5     515.8       431.5        161.1      130.4
u_preeq_0  eq_data    128   562.1       571.8        143.4      101.1
u_preeq_0  rst_n      1     151.3       236.4        588.3      51.9        setup 85.1 worse flat
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     54.7        24.9         166.1      31.3
u_preeq_0  scan_out   6     65.8        38.5         232.0      114.3
u_preeq_0  tap_addr   6     208.8       46.1         299.1      92.0
u_preeq_0  tap_read   1     411.6       319.9        389.6      163.3
u_preeq_0  tap_write  1     345.0       295.1        473.8      181.4
u_preeq_0  win_data   120   536.2       476.7        67.3       44.9
u_preeq_0  win_valid  1     339.6       315.0        451.9      99.1
u_preeq_1  eq_clip    5     577.6       431.5        184.8      130.4
u_preeq_1  eq_data    128   605.9       571.8        134.7      101.1
u_preeq_1  rst_n      1     354.8       236.4        410.5      51.9
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     174.9       24.9         76.8       31.3
u_preeq_1  scan_out   6     135.5       38.5         157.3      114.3
u_preeq_1  tap_addr   6     254.3       46.1         212.7      92.0
u_preeq_1  tap_read   1     515.2       319.9        298.0      163.3
u_preeq_1  tap_write  1     535.4       295.1        302.7      181.4
u_preeq_1  win_data   120   656.7       476.7        101.6      44.9
u_preeq_1  win_valid  1     462.3       315.0        342.0      99.1
u_preeq_2  eq_clip    5     593.9       431.5        152.4      130.4
u_preeq_2  eq_data    128   608.4       571.8        128.1      101.1
u_preeq_2  rst_n      1     413.5       236.4        357.9      51.9
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     145.7       24.9         104.8      31.3
u_preeq_2  scan_out   6     130.9       38.5         178.8      114.3
u_preeq_2  tap_addr   6     229.0       46.1         270.7      92.0
u_preeq_2  tap_read   1     468.0       319.9        342.3      163.3
u_preeq_2  tap_write  1     465.7       295.1        367.0      181.4
u_preeq_2  win_data   120   549.6       476.7        106.0      44.9
u_preeq_2  win_valid  1     511.2       315.0        295.5      99.1
u_preeq_3  eq_clip    5     525.9       431.5        134.0      130.4
u_preeq_3  eq_data    128   600.0       571.8        129.4      101.1
u_preeq_3  rst_n      1     76.3        236.4        651.6      51.9        setup 160.1 worse flat
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     76.8        24.9         166.5      31.3
u_preeq_3  scan_out   6     41.9        38.5         252.3      114.3
u_preeq_3  tap_addr   6     112.2       46.1         362.5      92.0
u_preeq_3  tap_read   1     364.9       319.9        435.0      163.3
u_preeq_3  tap_write  1     373.1       295.1        448.7      181.4
u_preeq_3  win_data   120   577.4       476.7        87.2       44.9
u_preeq_3  win_valid  1     360.8       315.0        433.2      99.1
u_preeq_4  eq_clip    5     466.8       431.5        246.3      130.4
u_preeq_4  eq_data    128   560.8       571.8        151.0      101.1
u_preeq_4  rst_n      1     531.2       236.4        244.7      51.9
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     98.2        24.9         121.8      31.3
u_preeq_4  scan_out   6     71.5        38.5         197.2      114.3
u_preeq_4  tap_addr   6     410.3       46.1         231.5      92.0
u_preeq_4  tap_read   1     422.1       319.9        380.5      163.3
u_preeq_4  tap_write  1     403.2       295.1        420.5      181.4
u_preeq_4  win_data   120   551.9       476.7        70.4       44.9
u_preeq_4  win_valid  1     254.9       315.0        527.9      99.1        setup 60.1 worse flat
u_preeq_5  eq_clip    5     638.4       431.5        152.9      130.4
u_preeq_5  eq_data    128   591.5       571.8        146.4      101.1
u_preeq_5  rst_n      1     642.0       236.4        142.8      51.9
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     191.7       24.9         62.9       31.3
u_preeq_5  scan_out   6     128.9       38.5         191.6      114.3
u_preeq_5  tap_addr   6     302.4       46.1         172.0      92.0
u_preeq_5  tap_read   1     517.0       319.9        294.7      163.3
u_preeq_5  tap_write  1     528.2       295.1        307.8      181.4
u_preeq_5  win_data   120   662.8       476.7        89.5       44.9
u_preeq_5  win_valid  1     418.8       315.0        380.0      99.1
u_preeq_6  eq_clip    5     673.4       431.5        122.3      130.4
u_preeq_6  eq_data    128   598.0       571.8        125.3      101.1
u_preeq_6  rst_n      1     576.7       236.4        205.4      51.9
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     159.3       24.9         87.8       31.3
u_preeq_6  scan_out   6     126.2       38.5         168.2      114.3
u_preeq_6  tap_addr   6     287.8       46.1         247.2      92.0
u_preeq_6  tap_read   1     442.2       319.9        365.1      163.3
u_preeq_6  tap_write  1     453.9       295.1        378.1      181.4
u_preeq_6  win_data   120   660.7       476.7        105.5      44.9
u_preeq_6  win_valid  1     465.8       315.0        336.2      99.1
u_preeq_7  eq_clip    5     496.2       431.5        220.0      130.4
u_preeq_7  eq_data    128   589.9       571.8        135.9      101.1
u_preeq_7  rst_n      1     524.9       236.4        247.0      51.9
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     125.8       24.9         127.5      31.3
u_preeq_7  scan_out   6     71.9        38.5         226.5      114.3
u_preeq_7  tap_addr   6     220.4       46.1         328.5      92.0
u_preeq_7  tap_read   1     356.6       319.9        441.7      163.3
u_preeq_7  tap_write  1     356.5       295.1        464.2      181.4
u_preeq_7  win_data   120   567.1       476.7        91.1       44.9
u_preeq_7  win_valid  1     336.4       315.0        450.4      99.1
=========  =========  ====  ==========  ===========  =========  ==========  ======================
