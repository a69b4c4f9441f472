# ECO 2 patch on release 2.0's final netlist
# Each gate line names a spare, the function that it gives with its unjoined
# inputs left on the group's tie-high net, its output net and its joined
# inputs. An input names a new net (eco2_*) or a pin whose net it takes. A
# move line takes one pin off its net onto a new net, and a cut line takes
# the output of a gate that the change leaves dead off its net.
# Compare, first level: pairs of count bits, from their inverted outputs
gate nor2   spare_1_0_OAI21xp5_1       Y=eco2_o1_2 A1=u_bridge.stalls\[1\]$_SDFF_PP0_/QN A2=u_bridge.stalls\[2\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_OAI21xp5_0       Y=eco2_o3_4 A1=u_bridge.stalls\[3\]$_SDFF_PP0_/QN A2=u_bridge.stalls\[4\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_NOR2xp33_2       Y=eco2_o5_6 A=u_bridge.stalls\[5\]$_SDFF_PP0_/QN B=u_bridge.stalls\[6\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_NOR2xp33_1       Y=eco2_o7_8 A=u_bridge.stalls\[7\]$_SDFF_PP0_/QN B=u_bridge.stalls\[8\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_AOI22xp5_0       Y=eco2_o9_10 A1=u_bridge.stalls\[9\]$_SDFF_PP0_/QN B1=u_bridge.stalls\[10\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_OAI22xp5_0       Y=eco2_o11_12 A1=u_bridge.stalls\[11\]$_SDFF_PP0_/QN A2=u_bridge.stalls\[12\]$_SDFF_PP0_/QN
gate nor2   spare_2_0_AOI22xp5_0       Y=eco2_o13_15 A1=u_bridge.stalls\[13\]$_SDFF_PP0_/QN B1=_091701_/Y
gate nor2   spare_2_0_OAI21xp5_0       Y=eco2_o16ev A1=u_bridge.stalls\[16\]$_SDFF_PP0_/QN A2=rebuffer11700/Y
gate nor2   spare_2_0_NOR2xp33_2       Y=eco2_o17_18 A=u_bridge.stalls\[17\]$_SDFF_PP0_/QN B=u_bridge.stalls\[18\]$_SDFF_PP0_/QN
gate nor2   spare_2_0_NOR2xp33_0       Y=eco2_o19_20 A=u_bridge.stalls\[19\]$_SDFF_PP0_/QN B=u_bridge.stalls\[20\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_AOI21xp5_1       Y=eco2_o21_22 A1=u_bridge.stalls\[21\]$_SDFF_PP0_/QN B=u_bridge.stalls\[22\]$_SDFF_PP0_/QN
gate nor2   spare_1_0_AOI21xp5_0       Y=eco2_o23_24 A1=u_bridge.stalls\[23\]$_SDFF_PP0_/QN B=u_bridge.stalls\[24\]$_SDFF_PP0_/QN
gate nor2   spare_2_0_AOI21xp5_1       Y=eco2_o25_26 A1=u_bridge.stalls\[25\]$_SDFF_PP0_/QN B=u_bridge.stalls\[26\]$_SDFF_PP0_/QN
gate nor2   spare_2_0_NOR2xp33_1       Y=eco2_o27_28 A=u_bridge.stalls\[27\]$_SDFF_PP0_/QN B=u_bridge.stalls\[28\]$_SDFF_PP0_/QN
gate nor3   spare_2_0_NOR3xp33_0       Y=eco2_o29_31 A=u_bridge.stalls\[29\]$_SDFF_PP0_/QN B=u_bridge.stalls\[30\]$_SDFF_PP0_/QN C=u_bridge.stalls\[31\]$_SDFF_PP0_/QN
# Compare, second level; bit 0 low joins from its inverted output
gate nand3  spare_2_0_NAND3xp33_0      Y=eco2_p11_16 A=eco2_o11_12 B=eco2_o13_15 C=eco2_o16ev
gate nand2  spare_1_1_NAND3xp33_0      Y=eco2_p1_4 A=eco2_o1_2 B=eco2_o3_4
gate nand2  spare_2_0_NAND2xp5_0       Y=eco2_p0_10 A=eco2_o9_10 B=u_bridge.stalls\[0\]$_SDFF_PP0_/QN
gate nand2  spare_1_0_NAND2xp5_2       Y=eco2_p5_8 A=eco2_o5_6 B=eco2_o7_8
gate nand3  spare_1_0_NAND3xp33_0      Y=eco2_p25_31 A=eco2_o25_26 B=eco2_o27_28 C=eco2_o29_31
gate nand2  spare_2_0_NAND2xp5_2       Y=eco2_p17_20 A=eco2_o17_18 B=eco2_o19_20
gate nand2  spare_1_0_NAND2xp5_1       Y=eco2_p21_24 A=eco2_o21_22 B=eco2_o23_24
# Compare, third and fourth levels
gate nor3   spare_2_1_NOR3xp33_0       Y=eco2_west A=eco2_p11_16 B=eco2_p1_4 C=eco2_p0_10
gate nor2   spare_1_1_OAI22xp5_0       Y=eco2_mid A1=eco2_p5_8 A2=eco2_p25_31
gate nor2   spare_2_0_OAI22xp5_0       Y=eco2_east_high A1=eco2_p17_20 A2=eco2_p21_24
gate nand3  spare_2_1_NAND3xp33_0      Y=eco2_top_n A=eco2_west B=eco2_mid C=eco2_east_high
# Saturation flag, cleared by the existing clear-or-reset net
gate aoi21  spare_2_0_AOI21xp5_0       Y=eco2_full_d A1=eco2_full_nb A2=eco2_top_n B=_091718_/Y
gate sdfh   spare_1_0_SDFHx1_1         QN=eco2_full_n D=eco2_full_d
gate buf    spare_1_0_BUFx2_2          Y=eco2_full_nb A=eco2_full_n
# Increment gated by the flag
gate inv    spare_1_0_INVx1_3          Y=eco2_event A=u_bridge.stall_event$_SDFF_PP0_/QN
gate nand2  spare_1_0_NAND2xp5_0       Y=eco2_increment_n A=eco2_event B=eco2_full_n
# Carry into bit 25 taken past the ripple from the carry into bit 12
gate nor2   spare_2_0_OAI21xp5_1       Y=eco2_bypass A1=_091697_/Y A2=eco2_p11_16
gate nand2  spare_2_0_NAND2xp5_1       Y=eco2_carry_25_n A=eco2_bypass B=eco2_east_high
# STATUS bit 4 joins the read data ahead of its register
gate nor3   spare_1_0_NOR3xp33_0       Y=eco2_status_full A=place8576/Y B=_081451_/Y C=eco2_full_nb
gate nor2   spare_1_0_NOR2xp33_0       Y=eco2_rdata_4_n A=_081508_/Y B=eco2_status_full
gate inv    spare_1_0_INVx1_2          Y=eco2_rdata_4 A=eco2_rdata_4_n
# Functional loads of the event flop move to the gated increment; its scan output stays
move _091689_/A eco2_increment_n
move _091687_/A eco2_increment_n
move _091776_/A1 eco2_increment_n
move _091778_/A1 eco2_increment_n
move _091779_/A1 eco2_increment_n
# The loads of the rippled carry into bit 25 move to the new carry, and its gate is left dead
move _091711_/B eco2_carry_25_n
move _091712_/C eco2_carry_25_n
move _091728_/B eco2_carry_25_n
move _091731_/A eco2_carry_25_n
cut _091710_/Y
# Read data bit 4
move bridge_rdata\[4\]$_SDFFCE_PN0P_/D eco2_rdata_4
