# Spare cells. Each group holds what a change of a few gates in a unit
# needs, and the groups follow the units' cell area. There is no two-input
# mux in the kit, so AO22 with one of the inverters stands in for it.
set spare_groups {crossbar 14 builder 10 histogram 10 lane0 6 lane1 6 lane2 6 lane3 6 packer 5 front_end 1}
set spare_cells {
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  inv_c INVx2_ASAP7_75t_R
  buf_a BUFx2_ASAP7_75t_R
  buf_b BUFx4_ASAP7_75t_R
  nand2_a NAND2x1_ASAP7_75t_R
  nand2_b NAND2x1_ASAP7_75t_R
  nand3 NAND3x1_ASAP7_75t_R
  nor2_a NOR2x1_ASAP7_75t_R
  nor2_b NOR2x1_ASAP7_75t_R
  nor3 NOR3x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop_a SDFHx1_ASAP7_75t_L
  flop_b SDFHx1_ASAP7_75t_L
  gate ICGx5_ASAP7_75t_SL
  tie_a TIELOx1_ASAP7_75t_L
  tie_b TIELOx1_ASAP7_75t_L
  tie_c TIELOx1_ASAP7_75t_L
  tie_high TIEHIx1_ASAP7_75t_L
}
set spare_ties {
  tie_a {inv_a inv_b inv_c buf_a buf_b nand2_a nand2_b nand3 nor2_a}
  tie_b {nor2_b nor3 aoi21 aoi22 oai21 oai22 xor2 xnor2 ao22}
  tie_c {flop_a flop_b gate}
}
set spare_clearance 1.5
set spare_edge_band 6.0
set spare_distance_bound 40.0
