# Patch cells and their spares, generated with the patch by scripts/metal_patch.py (make metal_patch):
# each cell's spare and its centre in um, its distance from the cell's first place, and the wire that
# it adds by estimate (um), the half perimeter of the net that it drives and the way to each start net
# that it taps
# cell	kind	spare	x	y	distance	wire
_047_	NAND2x1	spare_g05_nand2_0	9.6	10.4	21.9	34.5
_044_	NAND2x1	spare_g05_nand2_1	10.4	9.6	24.5	56.5
_043_	INVx1	spare_g11_inv_0	2.3	26.3	17.1	41.8
_067_	INVx1	spare_g11_inv_1	2.3	26.9	5.4	11.0
_058_	NAND2x1	spare_g11_nand2_0	1.4	27.4	21.5	99.9
_053_	NAND2x1	spare_g11_nand2_1	1.9	27.1	16.6	78.3
_066_	NOR2x1	spare_g11_nor2_1	1.7	27.4	22.7	28.3
_057_	AOI22x1	spare_g12_aoi22_0	26.6	27.1	8.3	29.2
_039_	INVx1	spare_g12_inv_0	25.9	26.3	16.4	0.4
_037_	INVx1	spare_g12_inv_1	25.9	26.9	10.5	45.4
_040_	NAND2x1	spare_g12_nand2_0	25.9	26.6	12.1	59.8
_069_	NAND2x1	spare_g12_nand2_1	26.6	27.4	31.7	120.3
_045_	NOR2x1	spare_g12_nor2_0	27.0	26.1	10.9	35.3
_036_	NOR2x1	spare_g12_nor2_1	27.3	26.3	13.4	30.0
_035_	INVx1	spare_g13_inv_1	59.9	27.1	13.7	34.9
_049_	NAND2x1	spare_g18_nand2_0	8.9	43.3	0.8	28.9
_042_	NAND2x1	spare_g18_nand2_1	8.9	43.9	2.9	10.7
_038_	NAND2x1	spare_g18_nand2_2	10.0	42.8	9.7	49.6
_041_	NOR2x1	spare_g18_nor2_0	10.3	43.1	16.6	43.2
_048_	NOR2x1	spare_g18_nor2_1	10.3	44.1	2.1	35.1
_062_	NOR2x1	spare_g18_nor2_2	10.0	44.4	11.4	61.5
_046_	XOR2x2	spare_g18_xor2_0	9.5	42.8	3.4	42.1
_052_	NAND2x1	spare_g19_nand2_0	43.6	44.4	27.7	35.5
_055_	NAND2x1	spare_g19_nand2_1	44.4	43.6	20.1	34.3
_056_	INVx1	spare_g24_inv_1	29.5	46.6	22.4	22.3
_059_	NAND2x1	spare_g24_nand2_0	29.9	47.1	29.5	71.6
_050_	NAND2x1	spare_g24_nand2_1	29.1	47.9	23.9	49.5
_073_	NOR2x1	spare_g24_nor2_0	28.2	47.1	21.8	59.6
_051_	NOR2x1	spare_g24_nor2_1	29.8	46.8	17.0	17.9
_068_	INVx1	spare_g25_inv_0	23.3	60.3	13.8	29.0
_063_	INVx1	spare_g25_inv_1	23.3	60.9	6.0	37.9
_071_	NAND2x1	spare_g25_nand2_0	24.3	61.4	27.7	53.9
_065_	NAND2x1	spare_g25_nand2_1	23.8	61.2	30.3	29.1
_054_	NOR2x1	spare_g25_nor2_0	23.7	60.1	24.1	21.2
_060_	NOR2x1	spare_g25_nor2_1	24.0	61.4	26.5	20.1
_072_	NAND2x1	spare_g35_nand2_0	22.8	78.7	21.0	29.3
_061_	NAND2x1	spare_g35_nand2_1	22.0	79.5	25.1	20.0
_070_	NOR2x1	spare_g35_nor2_1	22.7	78.4	22.5	18.6
_064_	NAND2x1	spare_g36_nand2_1	18.3	93.8	39.1	38.1
u_csr.config_busy_previous	DFFHQNx1	spare_g24_dff_0	29.1	46.8	11.1	0.7
u_csr.config_done	DFFHQNx1	spare_g18_dff_2	9.6	43.1	12.1	23.9
# clock of u_csr.config_busy_previous: clknet_leaf_2__12336_, the net of u_csr.u_host_gate.u_icg, 10.3 um from its spare
# clock of u_csr.config_done: clknet_leaf_5__12336_, the net of u_csr.ack_reg$_SDFF_PP0_, 2.6 um from its spare
