# Revision 2 netlist patch on the 1.2 final netlist
# action	instance	pin	net	note
# use: a spare cell taken into the function; net: a net that the patch adds;
# break: a pin leaves the net it is on in 1.2; join: a pin joins a net

# Long pulses: emit ORs in step_valid, not hit, selected length 255 and MAX_RUN 255.
# Emit has two roots in 1.2, the AOI21 of emit and the AO21 of its inverse, and both are patched.
net	-	-	eco_max_run_01	step_max_run bits 1 and 0 set
net	-	-	eco_max_run_23	step_max_run bits 3 and 2 set
net	-	-	eco_max_run_45	step_max_run bits 5 and 4 set
net	-	-	eco_max_run_67	step_max_run bits 7 and 6 set
net	-	-	eco_max_run_low_n	step_max_run bits 3 to 0 not all set
net	-	-	eco_max_run_high_n	step_max_run bits 7 to 4 not all set
net	-	-	eco_max_run_full	step_max_run is 255
net	-	-	eco_step_miss	step_valid and not hit
net	-	-	eco_long_end_n	not (step_miss and MAX_RUN 255)
net	-	-	eco_emit_base	emit of revision 1, from its root gate
net	-	-	eco_emit_base_n	emit of revision 1, inverted, from its inverse root gate
net	-	-	eco_length_full_n	selected length not 255
net	-	-	eco_long_end	step_valid, not hit, selected length 255 and MAX_RUN 255

use	spare_cb0701_nor2	-	-	NOR2 of step_max_run[0] and [1] inverted outputs
break	spare_cb0701_nor2	A	spare_cb0701_tie0_low
join	spare_cb0701_nor2	A	_011069_	step_max_run[0] QN
break	spare_cb0701_nor2	B	spare_cb0701_tie0_low
join	spare_cb0701_nor2	B	_011070_	step_max_run[1] QN
join	spare_cb0701_nor2	Y	eco_max_run_01

use	spare_cb0701_oai22	-	-	NOR2 of step_max_run[2] and [3] inverted outputs, each input doubled
break	spare_cb0701_oai22	A1	spare_cb0701_tie0_low
join	spare_cb0701_oai22	A1	_011071_	step_max_run[2] QN
break	spare_cb0701_oai22	A2	spare_cb0701_tie1_low
join	spare_cb0701_oai22	A2	_011072_	step_max_run[3] QN
break	spare_cb0701_oai22	B1	spare_cb0701_tie1_low
join	spare_cb0701_oai22	B1	_011071_	step_max_run[2] QN
break	spare_cb0701_oai22	B2	spare_cb0701_tie1_low
join	spare_cb0701_oai22	B2	_011072_	step_max_run[3] QN
join	spare_cb0701_oai22	Y	eco_max_run_23

use	spare_cb0701_oai21	-	-	NAND2 of the low pairs, A1 and A2 joined
break	spare_cb0701_oai21	A1	spare_cb0701_tie0_low
join	spare_cb0701_oai21	A1	eco_max_run_01
break	spare_cb0701_oai21	A2	spare_cb0701_tie0_low
join	spare_cb0701_oai21	A2	eco_max_run_01
break	spare_cb0701_oai21	B	spare_cb0701_tie0_low
join	spare_cb0701_oai21	B	eco_max_run_23
join	spare_cb0701_oai21	Y	eco_max_run_low_n

use	spare_a0802_aoi21	-	-	NOR2 of step_max_run[4] and [5] inverted outputs, A1 and A2 joined
break	spare_a0802_aoi21	A1	spare_a0802_tie0_low
join	spare_a0802_aoi21	A1	_011073_	step_max_run[4] QN
break	spare_a0802_aoi21	A2	spare_a0802_tie0_low
join	spare_a0802_aoi21	A2	_011073_	step_max_run[4] QN
break	spare_a0802_aoi21	B	spare_a0802_tie0_low
join	spare_a0802_aoi21	B	_011074_	step_max_run[5] QN
join	spare_a0802_aoi21	Y	eco_max_run_45

use	spare_a0802_aoi22	-	-	NOR2 of step_max_run[6] and [7] inverted outputs, each input doubled
break	spare_a0802_aoi22	A1	spare_a0802_tie0_low
join	spare_a0802_aoi22	A1	_011075_	step_max_run[6] QN
break	spare_a0802_aoi22	A2	spare_a0802_tie1_low
join	spare_a0802_aoi22	A2	_011075_	step_max_run[6] QN
break	spare_a0802_aoi22	B1	spare_a0802_tie1_low
join	spare_a0802_aoi22	B1	_011076_	step_max_run[7] QN
break	spare_a0802_aoi22	B2	spare_a0802_tie1_low
join	spare_a0802_aoi22	B2	_011076_	step_max_run[7] QN
join	spare_a0802_aoi22	Y	eco_max_run_67

use	spare_a0802_nand2	-	-	NAND2 of the high pairs
break	spare_a0802_nand2	A	spare_a0802_tie0_low
join	spare_a0802_nand2	A	eco_max_run_45
break	spare_a0802_nand2	B	spare_a0802_tie0_low
join	spare_a0802_nand2	B	eco_max_run_67
join	spare_a0802_nand2	Y	eco_max_run_high_n

use	spare_ca0801_aoi21	-	-	NOR2 of the two halves, A1 and A2 joined
break	spare_ca0801_aoi21	A1	spare_ca0801_tie0_low
join	spare_ca0801_aoi21	A1	eco_max_run_low_n
break	spare_ca0801_aoi21	A2	spare_ca0801_tie0_low
join	spare_ca0801_aoi21	A2	eco_max_run_low_n
break	spare_ca0801_aoi21	B	spare_ca0801_tie0_low
join	spare_ca0801_aoi21	B	eco_max_run_high_n
join	spare_ca0801_aoi21	Y	eco_max_run_full

use	spare_b0801_nor2	-	-	NOR2 of step_valid inverted and hit
break	spare_b0801_nor2	A	spare_b0801_tie0_low
join	spare_b0801_nor2	A	_012344_	step_valid QN
break	spare_b0801_nor2	B	spare_b0801_tie0_low
join	spare_b0801_nor2	B	_033233_	hit, from the inverter on its QN
join	spare_b0801_nor2	Y	eco_step_miss

use	spare_ca0801_nand2	-	-	NAND2 of MAX_RUN 255 and the step miss
break	spare_ca0801_nand2	A	spare_ca0801_tie0_low
join	spare_ca0801_nand2	A	eco_max_run_full
break	spare_ca0801_nand2	B	spare_ca0801_tie0_low
join	spare_ca0801_nand2	B	eco_step_miss
join	spare_ca0801_nand2	Y	eco_long_end_n

break	_072092_	Y	_033239_	emit's root gate leaves emit, ahead of repair's buffers
join	_072092_	Y	eco_emit_base

break	_072088_	Y	_033235_	emit's inverse root gate leaves emit's inverse, ahead of repair's buffers
join	_072088_	Y	eco_emit_base_n

use	spare_b0801_inv3	-	-	inverter of the selected length's 255 detect
break	spare_b0801_inv3	A	spare_b0801_tie0_low
join	spare_b0801_inv3	A	_029474_	selected length 255, the NOR2 of the inverted length bits that saturation uses
join	spare_b0801_inv3	Y	eco_length_full_n

use	spare_b0801_oai21	-	-	new emit root: revision 1's emit or a saturated run's end at MAX_RUN 255
break	spare_b0801_oai21	A1	spare_b0801_tie0_low
join	spare_b0801_oai21	A1	eco_length_full_n
break	spare_b0801_oai21	A2	spare_b0801_tie0_low
join	spare_b0801_oai21	A2	eco_long_end_n
break	spare_b0801_oai21	B	spare_b0801_tie0_low
join	spare_b0801_oai21	B	eco_emit_base_n
join	spare_b0801_oai21	Y	_033239_	emit, with its loads and repair's buffers

use	spare_b0801_oai22	-	-	NOR2 of the length and MAX_RUN terms, each input doubled
break	spare_b0801_oai22	A1	spare_b0801_tie0_low
join	spare_b0801_oai22	A1	eco_length_full_n
break	spare_b0801_oai22	A2	spare_b0801_tie1_low
join	spare_b0801_oai22	A2	eco_long_end_n
break	spare_b0801_oai22	B1	spare_b0801_tie1_low
join	spare_b0801_oai22	B1	eco_length_full_n
break	spare_b0801_oai22	B2	spare_b0801_tie1_low
join	spare_b0801_oai22	B2	eco_long_end_n
join	spare_b0801_oai22	Y	eco_long_end

use	spare_ca0801_aoi22	-	-	new inverse root: NOR2 of revision 1's emit and the saturated end, each input doubled
break	spare_ca0801_aoi22	A1	spare_ca0801_tie0_low
join	spare_ca0801_aoi22	A1	eco_emit_base
break	spare_ca0801_aoi22	A2	spare_ca0801_tie1_low
join	spare_ca0801_aoi22	A2	eco_emit_base
break	spare_ca0801_aoi22	B1	spare_ca0801_tie1_low
join	spare_ca0801_aoi22	B1	eco_long_end
break	spare_ca0801_aoi22	B2	spare_ca0801_tie1_low
join	spare_ca0801_aoi22	B2	eco_long_end
join	spare_ca0801_aoi22	Y	_033235_	emit's inverse, with its loads and repair's buffers

# Revision in ID: read value bits 8 and 9 take 0 and 1 when byte 1 loads register 0
net	-	-	eco_id_bit8_n	read value bit 8 next state, inverted
net	-	-	eco_id_bit8	read value bit 8 next state
net	-	-	eco_id_bit9_hold_n	revision 1 read value bit 9 next state, inverted
net	-	-	eco_id_bit9	read value bit 9 next state

break	u_register_ring.u_node.read_value[8]$_SDFFCE_PN0P_	D	_023347_	revision 1 next state stays on the AOI22 that drives it
join	u_register_ring.u_node.read_value[8]$_SDFFCE_PN0P_	D	eco_id_bit8

use	spare_b0700_oai21	-	-	revision 1 bit 8 next state gated by the byte-1 load of register 0
break	spare_b0700_oai21	A1	spare_b0700_tie0_low
join	spare_b0700_oai21	A1	_041001_	no byte-1 load (ring_in_valid and position 1), at its OR4 ahead of the buffer
break	spare_b0700_oai21	A2	spare_b0700_tie0_low
join	spare_b0700_oai21	A2	_041023_	ring_in not 0x00
break	spare_b0700_oai21	B	spare_b0700_tie0_low
join	spare_b0700_oai21	B	_023347_
join	spare_b0700_oai21	Y	eco_id_bit8_n

use	spare_b0700_inv3	-	-	inverter to read value bit 8
break	spare_b0700_inv3	A	spare_b0700_tie0_low
join	spare_b0700_inv3	A	eco_id_bit8_n
join	spare_b0700_inv3	Y	eco_id_bit8

break	u_register_ring.u_node.read_value[9]$_SDFFCE_PN0P_	D	_023346_	revision 1 next state stays on the AOI22 that drives it
join	u_register_ring.u_node.read_value[9]$_SDFFCE_PN0P_	D	eco_id_bit9

use	spare_b0700_xnor2	-	-	inverter of revision 1 bit 9 next state, B left on its tie
break	spare_b0700_xnor2	A	spare_b0700_tie1_low
join	spare_b0700_xnor2	A	_023346_
join	spare_b0700_xnor2	Y	eco_id_bit9_hold_n

use	spare_b0700_oai22	-	-	revision 1 bit 9 next state or the byte-1 load of register 0
break	spare_b0700_oai22	A1	spare_b0700_tie0_low
join	spare_b0700_oai22	A1	_041001_	no byte-1 load, at its OR4 ahead of the buffer
break	spare_b0700_oai22	A2	spare_b0700_tie1_low
join	spare_b0700_oai22	A2	_041023_	ring_in not 0x00
break	spare_b0700_oai22	B1	spare_b0700_tie1_low
join	spare_b0700_oai22	B1	eco_id_bit9_hold_n
break	spare_b0700_oai22	B2	spare_b0700_tie1_low
join	spare_b0700_oai22	B2	eco_id_bit9_hold_n
join	spare_b0700_oai22	Y	eco_id_bit9
