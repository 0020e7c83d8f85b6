.. Copied from build/checks/port_slack/port_slack_SS.rst, written by make port-slack
.. (scripts/timing) on the sign-off runs of shaper_route_9 and preeq_route_3, first budget.

Partition port slack at SS
==========================

Worst slack in ps of each port group of every partition instance, timed flat through the top with
extracted parasitics, against the partition alone with its budget constraints in mode func.
A group without a constrained path shows none.

=========  =========  ====  ==========  ===========  =========  ==========  ====
instance   port       bits  setup flat  setup alone  hold flat  hold alone  note
=========  =========  ====  ==========  ===========  =========  ==========  ====
u_preeq_0  eq_clip    5     526.3       115.2        236.2      160.3
u_preeq_0  eq_data    128   631.4       61.2         54.9       115.5
u_preeq_0  rst_n      1     245.4       206.2        492.7      46.7
u_preeq_0  scan_en    1     none        none         none       none
u_preeq_0  scan_in    6     49.8        184.8        133.4      43.7
u_preeq_0  scan_out   6     20.5        106.2        278.5      115.3
u_preeq_0  tap_addr   6     265.3       208.1        322.0      44.1
u_preeq_0  tap_read   1     418.4       181.1        402.8      69.4
u_preeq_0  tap_write  1     387.8       181.3        438.1      70.7
u_preeq_0  win_data   120   616.2       193.2        47.3       42.1
u_preeq_0  win_valid  1     335.0       172.1        475.3      76.4
u_preeq_1  eq_clip    5     587.7       115.2        178.1      160.3
u_preeq_1  eq_data    128   610.7       61.2         80.4       115.5
u_preeq_1  rst_n      1     331.6       206.2        419.3      46.7
u_preeq_1  scan_en    1     none        none         none       none
u_preeq_1  scan_in    6     211.1       184.8        55.1       43.7
u_preeq_1  scan_out   6     88.1        106.2        221.6      115.3
u_preeq_1  tap_addr   6     362.1       208.1        252.0      44.1
u_preeq_1  tap_read   1     503.7       181.1        326.7      69.4
u_preeq_1  tap_write  1     494.1       181.3        341.8      70.7
u_preeq_1  win_data   120   718.8       193.2        45.4       42.1
u_preeq_1  win_valid  1     434.4       172.1        385.3      76.4
u_preeq_2  eq_clip    5     585.0       115.2        141.9      160.3
u_preeq_2  eq_data    128   625.4       61.2         70.4       115.5
u_preeq_2  rst_n      1     351.1       206.2        403.6      46.7
u_preeq_2  scan_en    1     none        none         none       none
u_preeq_2  scan_in    6     188.1       184.8        54.7       43.7
u_preeq_2  scan_out   6     114.0       106.2        202.6      115.3
u_preeq_2  tap_addr   6     318.7       208.1        329.9      44.1
u_preeq_2  tap_read   1     436.5       181.1        390.9      69.4
u_preeq_2  tap_write  1     432.1       181.3        398.6      70.7
u_preeq_2  win_data   120   615.5       193.2        58.5       42.1
u_preeq_2  win_valid  1     476.4       172.1        345.3      76.4
u_preeq_3  eq_clip    5     541.5       115.2        236.4      160.3
u_preeq_3  eq_data    128   632.7       61.2         46.8       115.5
u_preeq_3  rst_n      1     288.3       206.2        456.2      46.7
u_preeq_3  scan_en    1     none        none         none       none
u_preeq_3  scan_in    6     79.4        184.8        139.5      43.7
u_preeq_3  scan_out   6     27.8        106.2        284.6      115.3
u_preeq_3  tap_addr   6     176.5       208.1        432.6      44.1
u_preeq_3  tap_read   1     335.1       181.1        481.8      69.4
u_preeq_3  tap_write  1     328.6       181.3        490.5      70.7
u_preeq_3  win_data   120   578.5       193.2        60.6       42.1
u_preeq_3  win_valid  1     393.7       172.1        418.0      76.4
u_preeq_4  eq_clip    5     429.8       115.2        250.6      160.3
u_preeq_4  eq_data    128   624.3       61.2         42.5       115.5
u_preeq_4  rst_n      1     539.6       206.2        241.9      46.7
u_preeq_4  scan_en    1     none        none         none       none
u_preeq_4  scan_in    6     112.5       184.8        87.2       43.7
u_preeq_4  scan_out   6     58.1        106.2        258.6      115.3
u_preeq_4  tap_addr   6     212.8       208.1        284.4      44.1
u_preeq_4  tap_read   1     450.0       181.1        374.0      69.4
u_preeq_4  tap_write  1     318.5       181.3        497.4      70.7
u_preeq_4  win_data   120   570.0       193.2        60.3       42.1
u_preeq_4  win_valid  1     326.2       172.1        477.2      76.4
u_preeq_5  eq_clip    5     637.2       115.2        146.5      160.3
u_preeq_5  eq_data    128   600.3       61.2         87.0       115.5
u_preeq_5  rst_n      1     644.2       206.2        148.1      46.7
u_preeq_5  scan_en    1     none        none         none       none
u_preeq_5  scan_in    6     221.6       184.8        19.3       43.7
u_preeq_5  scan_out   6     77.9        106.2        220.3      115.3
u_preeq_5  tap_addr   6     111.6       208.1        207.1      44.1
u_preeq_5  tap_read   1     529.4       181.1        302.3      69.4
u_preeq_5  tap_write  1     465.3       181.3        366.0      70.7
u_preeq_5  win_data   120   730.4       193.2        39.8       42.1
u_preeq_5  win_valid  1     516.6       172.1        304.7      76.4
u_preeq_6  eq_clip    5     661.7       115.2        125.1      160.3
u_preeq_6  eq_data    128   607.5       61.2         79.7       115.5
u_preeq_6  rst_n      1     544.8       206.2        222.8      46.7
u_preeq_6  scan_en    1     none        none         none       none
u_preeq_6  scan_in    6     207.6       184.8        35.6       43.7
u_preeq_6  scan_out   6     117.4       106.2        209.9      115.3
u_preeq_6  tap_addr   6     104.2       208.1        276.7      44.1
u_preeq_6  tap_read   1     469.3       181.1        360.0      69.4
u_preeq_6  tap_write  1     378.8       181.3        444.4      70.7
u_preeq_6  win_data   120   705.3       193.2        48.5       42.1
u_preeq_6  win_valid  1     557.9       172.1        267.6      76.4
u_preeq_7  eq_clip    5     508.0       115.2        213.2      160.3
u_preeq_7  eq_data    128   624.4       61.2         53.5       115.5
u_preeq_7  rst_n      1     439.3       206.2        316.2      46.7
u_preeq_7  scan_en    1     none        none         none       none
u_preeq_7  scan_in    6     155.8       184.8        107.3      43.7
u_preeq_7  scan_out   6     45.3        106.2        252.1      115.3
u_preeq_7  tap_addr   6     55.6        208.1        351.1      44.1
u_preeq_7  tap_read   1     378.3       181.1        442.2      69.4
u_preeq_7  tap_write  1     307.1       181.3        508.5      70.7
u_preeq_7  win_data   120   555.2       193.2        61.4       42.1
u_preeq_7  win_valid  1     493.1       172.1        328.6      76.4
=========  =========  ====  ==========  ===========  =========  ==========  ====
