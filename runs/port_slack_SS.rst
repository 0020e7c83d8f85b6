.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_8 and preeq_route_3.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ========
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ========
u_preeq_0  eq_clip    5     382.8       115.2        273.7      160.3
u_preeq_0  eq_data    128   -29.2       61.2         135.8      115.5       negative
u_preeq_0  rst_n      1     147.0       206.2        588.0      46.7
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     123.4       184.8        90.8       43.7
u_preeq_0  scan_out   6     25.1        106.2        302.8      115.3
u_preeq_0  tap_addr   6     363.8       208.1        198.8      44.1
u_preeq_0  tap_read   1     483.3       181.1        339.8      69.4
u_preeq_0  tap_write  1     296.0       181.3        514.2      70.7
u_preeq_0  win_data   120   43.7        193.2        85.8       42.1
u_preeq_0  win_valid  1     294.8       172.1        503.1      76.4
u_preeq_1  eq_clip    5     669.8       115.2        126.3      160.3
u_preeq_1  eq_data    128   634.4       61.2         66.5       115.5
u_preeq_1  rst_n      1     391.6       206.2        376.9      46.7
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     199.6       184.8        63.1       43.7
u_preeq_1  scan_out   6     118.4       106.2        195.5      115.3
u_preeq_1  tap_addr   6     217.3       208.1        294.6      44.1
u_preeq_1  tap_read   1     558.6       181.1        274.7      69.4
u_preeq_1  tap_write  1     480.7       181.3        346.6      70.7
u_preeq_1  win_data   120   583.0       193.2        59.9       42.1
u_preeq_1  win_valid  1     386.5       172.1        422.7      76.4
u_preeq_2  eq_clip    5     671.5       115.2        118.1      160.3
u_preeq_2  eq_data    128   623.3       61.2         60.4       115.5
u_preeq_2  rst_n      1     441.9       206.2        332.5      46.7
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     190.5       184.8        68.4       43.7
u_preeq_2  scan_out   6     102.8       106.2        211.2      115.3
u_preeq_2  tap_addr   6     188.4       208.1        314.5      44.1
u_preeq_2  tap_read   1     510.5       181.1        320.1      69.4
u_preeq_2  tap_write  1     407.2       181.3        415.6      70.7
u_preeq_2  win_data   120   591.3       193.2        63.9       42.1
u_preeq_2  win_valid  1     454.7       172.1        358.4      76.4
u_preeq_3  eq_clip    5     432.8       115.2        252.1      160.3
u_preeq_3  eq_data    128   627.5       61.2         51.5       115.5
u_preeq_3  rst_n      1     123.6       206.2        610.4      46.7
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     52.8        184.8        138.9      43.7
u_preeq_3  scan_out   6     3.3         106.2        282.3      115.3
u_preeq_3  tap_addr   6     20.3        208.1        427.6      44.1
u_preeq_3  tap_read   1     360.0       181.1        455.3      69.4
u_preeq_3  tap_write  1     322.4       181.3        492.1      70.7
u_preeq_3  win_data   120   -8.2        193.2        184.0      42.1        negative
u_preeq_3  win_valid  1     372.1       172.1        431.7      76.4
u_preeq_4  eq_clip    5     419.4       115.2        280.9      160.3
u_preeq_4  eq_data    128   17.7        61.2         126.2      115.5
u_preeq_4  rst_n      1     427.4       206.2        327.9      46.7
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     185.8       184.8        69.7       43.7
u_preeq_4  scan_out   6     42.2        106.2        278.9      115.3
u_preeq_4  tap_addr   6     390.3       208.1        308.9      44.1
u_preeq_4  tap_read   1     446.3       181.1        372.1      69.4
u_preeq_4  tap_write  1     472.2       181.3        351.4      70.7
u_preeq_4  win_data   120   74.9        193.2        86.2       42.1
u_preeq_4  win_valid  1     303.9       172.1        493.5      76.4
u_preeq_5  eq_clip    5     635.4       115.2        157.9      160.3
u_preeq_5  eq_data    128   611.6       61.2         80.1       115.5
u_preeq_5  rst_n      1     591.0       206.2        190.4      46.7
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     215.3       184.8        52.3       43.7
u_preeq_5  scan_out   6     109.6       106.2        193.5      115.3
u_preeq_5  tap_addr   6     177.9       208.1        495.6      44.1
u_preeq_5  tap_read   1     553.1       181.1        278.7      69.4
u_preeq_5  tap_write  1     555.7       181.3        278.2      70.7
u_preeq_5  win_data   120   604.2       193.2        57.7       42.1
u_preeq_5  win_valid  1     409.1       172.1        400.3      76.4
u_preeq_6  eq_clip    5     669.0       115.2        130.0      160.3
u_preeq_6  eq_data    128   617.4       61.2         -18.9      115.5       negative
u_preeq_6  rst_n      1     610.6       206.2        175.0      46.7
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     211.3       184.8        47.1       43.7
u_preeq_6  scan_out   6     132.7       106.2        182.8      115.3
u_preeq_6  tap_addr   6     169.1       208.1        506.2      44.1
u_preeq_6  tap_read   1     487.2       181.1        340.4      69.4
u_preeq_6  tap_write  1     494.1       181.3        337.2      70.7
u_preeq_6  win_data   120   581.9       193.2        63.8       42.1
u_preeq_6  win_valid  1     466.0       172.1        347.8      76.4
u_preeq_7  eq_clip    5     431.0       115.2        261.7      160.3
u_preeq_7  eq_data    128   603.0       61.2         17.7       115.5
u_preeq_7  rst_n      1     394.3       206.2        362.2      46.7
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     117.6       184.8        127.0      43.7
u_preeq_7  scan_out   6     47.3        106.2        258.2      115.3
u_preeq_7  tap_addr   6     67.2        208.1        549.9      44.1
u_preeq_7  tap_read   1     405.1       181.1        414.9      69.4
u_preeq_7  tap_write  1     329.2       181.3        485.0      70.7
u_preeq_7  win_data   120   30.4        193.2        116.0      42.1
u_preeq_7  win_valid  1     371.5       172.1        431.6      76.4
=========  =========  ====  ==========  ===========  =========  ==========  ========
