# written by eco/move_rejected/start.tcl from the routed release 1.3 top (make eco-spares LEVEL=rls_top)
free spare cells, and the sum of distances (um) from each cluster to the points that each chosen one joins
cluster             free  u_spare_3  u_spare_7
u_spare_0             12      366.7      370.1
u_spare_1             12      235.4      260.7
u_spare_2             12      103.9      151.1
u_spare_3             12       57.2       57.5
u_spare_4             12      477.1      399.5
u_spare_5             12      345.8      290.1
u_spare_6             12      214.3      180.5
u_spare_7             12      167.5       86.9
u_spare_8             12      601.8      503.5
u_spare_9             12      470.5      394.0
u_spare_10            12      346.7      290.9
u_spare_11            12      292.3      190.8
u_spare_12            12      726.6      607.4
u_spare_13            12      595.2      498.0
u_spare_14            12      471.5      394.8
u_spare_15            12      417.0      294.8
u_spare_16            12     4154.3     3469.1
u_spare_17            12     4246.6     3546.1
u_spare_18            12     4264.6     3498.5
u_spare_19            12     4357.0     3575.4
u_spare_20            12     4389.4     3602.4
u_spare_21            12     4481.7     3679.4
u_spare_22            12     4514.1     3706.4
u_spare_23            12     4606.5     3783.3
u_spare_window_0       4      612.3      516.8
u_spare_window_1       4     1115.1      935.9
u_spare_window_2       4     1618.0     1354.9
u_spare_window_3       4     2120.8     1774.0
u_spare_window_4       4     2623.7     2193.0
u_spare_window_5       4     3126.5     2612.0
u_spare_window_6       4     3618.7     3022.2
u_spare_3: the best free cluster for its logic is u_spare_3, at 57.2 um
u_spare_7: the best free cluster for its logic is u_spare_7, at 86.9 um

nets touched, with the layers of their release 1.3 wiring
_0793_                                       M1 M2 M3 V1 V2
net541                                       M1 M2 M3 M4 V1 V2 V3
net4013                                      M1 M2 M3 V1 V2
revision\[0\]                                M1 M2 M3 V1 V2
revision\[1\]                                M1 M2 M3 V1 V2
u_register_file._0010_                       M1 M2 M3 V1 V2
u_register_file._0134_                       M1 M2 M3 M4 V1 V2 V3
u_register_file._0158_                       M1 M2 M3 V1 V2
u_register_file._0315_                       M1 M2 M3 M4 V1 V2 V3
u_register_file._0680_                       M1 M2 M3 M4 V1 V2 V3
u_register_file._0821_                       M1 M2 M3 M4 V1 V2 V3
u_revision._01_                              no wiring
u_revision._06_                              no wiring
u_spare_3._01_                               M1 M2 M3 M4 V1 V2 V3
u_spare_3._03_                               M1 M2 M3 V1 V2
u_spare_3._04_                               no wiring
u_spare_3._05_                               no wiring
u_spare_3._06_                               no wiring
u_spare_3._07_                               no wiring
u_spare_3._08_                               no wiring
u_spare_3._10_                               no wiring
u_spare_3._13_                               no wiring
u_spare_7._01_                               M1 M2 M3 V1 V2
u_spare_7._03_                               M1 M2 M3 V1 V2
u_spare_7._05_                               no wiring
u_spare_7._07_                               no wiring
u_spare_7._08_                               no wiring
u_spare_7._13_                               no wiring
u_west.u_sequencer._0860_                    M1 M2 M3 V1 V2
29 nets touched, 0 with wiring above M4
tap net4013                                      register file reset, inverted (hold buffer on its chain)
tap _0793_                                       STATUS.REBUILDING, inverted
tap u_west.u_sequencer._0860_                    STATUS.LAST_ACCEPTED
tap u_register_file._0821_                       east_reset_n[0]
tap u_register_file._0680_                       write of STATUS with byte 0's strobe, inverted
tap u_register_file._0010_                       write data bit 6, inverted
tap net541                                       register file reset
tap u_register_file._0134_                       address bits 1 and 0 other than 2
tap u_register_file._0158_                       address 0x001, 0x002, 0x010 or 0x011
tap u_register_file._0315_                       read value bit 6 of release 1.3
