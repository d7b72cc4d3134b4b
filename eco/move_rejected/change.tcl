# The change in the netlist: each spare-cell input with the pin that drives the net it joins. Drivers of
# release 1.3 nets are named by register or cell; the spares' own outputs carry the new nets.
# clusters in the order of choice: the flag and its read, then the fall of REBUILDING
set spare_clusters {u_spare_3 u_spare_7}

set connections {
  u_spare_7.u_ao21      A1 hold4012                                    Y
  u_spare_7.u_ao21      A2 hold4012                                    Y
  u_spare_7.u_ao21      B  {u_west.u_sequencer.st_rebuilding$_SDFFE_PP0P_} QN
  u_spare_7.u_flop_0    D  u_spare_7.u_ao21                            Y
  u_spare_7.u_nand2_0   A  u_spare_7.u_flop_0                          QN
  u_spare_7.u_nand2_0   B  {u_west.u_sequencer.st_rebuilding$_SDFFE_PP0P_} QN
  u_spare_7.u_nor2_0    A  u_spare_7.u_nand2_0                         Y
  u_spare_7.u_nor2_0    B  u_west.u_sequencer._1675_                   Y
  u_spare_7.u_nand2_1   A  u_spare_7.u_nor2_0                          Y
  u_spare_7.u_nand2_1   B  u_register_file._1533_                      Y
  u_spare_3.u_inv_0     A  u_spare_7.u_nand2_1                         Y
  u_spare_3.u_aoi22     A1 u_spare_3.u_flop_0                          QN
  u_spare_3.u_aoi22     A2 u_register_file._1392_                      Y
  u_spare_3.u_aoi22     B1 u_spare_3.u_flop_0                          QN
  u_spare_3.u_aoi22     B2 {u_register_file.held_data[6]$_DFF_P_}      QN
  u_spare_3.u_nand2_0   A  u_spare_3.u_aoi22                           Y
  u_spare_3.u_nand2_0   B  u_spare_7.u_nand2_1                         Y
  u_spare_3.u_nand2_1   A  rebuffer541                                 Y
  u_spare_3.u_nand2_1   B  u_spare_3.u_nand2_0                         Y
  u_spare_3.u_flop_0    D  u_spare_3.u_nand2_1                         Y
  u_spare_3.u_nor2_0    A  u_spare_3.u_flop_0                          QN
  u_spare_3.u_nor2_0    B  u_spare_3.u_inv_0                           Y
  u_spare_3.u_nor2_1    A  u_spare_3.u_nor2_0                          Y
  u_spare_3.u_nor2_1    B  u_register_file._0846_                      Y
  u_spare_3.u_ao21      A1 u_spare_3.u_nor2_1                          Y
  u_spare_3.u_ao21      A2 u_register_file._0870_                      Y
  u_spare_3.u_ao21      B  u_register_file._1027_                      Y
  u_register_file._1485_ A1 u_spare_3.u_ao21                           Y
}

# what each tapped release 1.3 net carries
set tapped {
  hold4012                                       Y  "register file reset, inverted (hold buffer on its chain)"
  {u_west.u_sequencer.st_rebuilding$_SDFFE_PP0P_} QN "STATUS.REBUILDING, inverted"
  u_west.u_sequencer._1675_                      Y  "STATUS.LAST_ACCEPTED"
  u_register_file._1533_                         Y  "east_reset_n[0]"
  u_register_file._1392_                         Y  "write of STATUS with byte 0's strobe, inverted"
  {u_register_file.held_data[6]$_DFF_P_}         QN "write data bit 6, inverted"
  rebuffer541                                    Y  "register file reset"
  u_register_file._0846_                         Y  "address bits 1 and 0 other than 2"
  u_register_file._0870_                         Y  "address 0x001, 0x002, 0x010 or 0x011"
  u_register_file._1027_                         Y  "read value bit 6 of release 1.3"
}

# metal revision 0x02: bit 0 moves from its tie-high cell to its tie-low cell, bit 1 the other way
set revision_moves {
  0 u_revision.u_rev_hi_0 H u_revision.u_rev_lo_0 L
  1 u_revision.u_rev_lo_1 L u_revision.u_rev_hi_1 H
}
