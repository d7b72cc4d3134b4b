// Metal revision field: ID[7:0] of the register file.
// Each bit has one tie-high and one tie-low cell, and the bit's net is joined to one of them. A change
// in the metal layers alone raises the revision by moving a bit's net from one cell to the other, so
// no new cell is needed. The module holds cell instances and nets only. Release 1.3 reads 0x01.
module rls_revision (
  output logic [7:0] revision
);

  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H(revision[0]));
  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L());
  TIEHIx1_ASAP7_75t_R u_rev_hi_1 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_1 (.L(revision[1]));
  TIEHIx1_ASAP7_75t_R u_rev_hi_2 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_2 (.L(revision[2]));
  TIEHIx1_ASAP7_75t_R u_rev_hi_3 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_3 (.L(revision[3]));
  TIEHIx1_ASAP7_75t_R u_rev_hi_4 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_4 (.L(revision[4]));
  TIEHIx1_ASAP7_75t_R u_rev_hi_5 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_5 (.L(revision[5]));
  TIEHIx1_ASAP7_75t_R u_rev_hi_6 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_6 (.L(revision[6]));
  TIEHIx1_ASAP7_75t_R u_rev_hi_7 (.H());
  TIELOx1_ASAP7_75t_R u_rev_lo_7 (.L(revision[7]));

endmodule
