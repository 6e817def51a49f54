# SPARE KINDS
# One cluster: the kind, its master and the tie cell that holds its inputs. Every master is one
# that the flow already places elsewhere in the block.
set ::spare_kinds {
  inv2  INVx2_ASAP7_75t_R   gates
  inv4  INVx4_ASAP7_75t_R   gates
  buf2  BUFx2_ASAP7_75t_R   gates
  buf4  BUFx4_ASAP7_75t_R   gates
  nand2 NAND2x1_ASAP7_75t_R gates
  nor2  NOR2x1_ASAP7_75t_R  gates
  and2  AND2x2_ASAP7_75t_R  gates
  or2   OR2x2_ASAP7_75t_R   gates
  xor2  XOR2x2_ASAP7_75t_R  gates
  xnor2 XNOR2x2_ASAP7_75t_R gates
  aoi21 AOI21x1_ASAP7_75t_R gates
  oai21 OAI21x1_ASAP7_75t_R gates
  aoi22 AOI22x1_ASAP7_75t_R gates
  oai22 OAI22x1_ASAP7_75t_R gates
  delay HB3xp67_ASAP7_75t_R flops
  flop0 SDFHx1_ASAP7_75t_R  flops
  flop1 SDFHx1_ASAP7_75t_R  flops
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
set ::spare_ties {gates flops}
