# Patch cells and their spares, generated with the patch by scripts/metal_patch.py (make metal_patch):
# each cell's spare and its centre in um, its distance from the cell's first place, and the wire that
# it adds by estimate (um), the half perimeter of the net that it drives and the way to each start net
# that it taps
# cell	kind	spare	x	y	distance	wire
_078_	NAND2x1	spare_g05_nand2_0	9.6	10.4	17.5	20.3
_056_	NAND2x1	spare_g05_nand2_1	10.4	9.6	19.6	25.1
_048_	NAND2x1	spare_g11_nand2_0	1.4	27.4	19.3	45.7
_046_	NAND2x1	spare_g11_nand2_1	1.9	27.1	15.0	24.4
_047_	NOR2x1	spare_g11_nor2_1	1.7	27.4	7.6	0.3
_077_	INVx1	spare_g12_inv_0	25.9	26.3	6.5	36.3
_038_	INVx1	spare_g12_inv_1	25.9	26.9	12.6	31.3
_053_	NAND2x1	spare_g12_nand2_0	25.9	26.6	13.4	38.0
_062_	NAND2x1	spare_g12_nand2_1	26.6	27.4	24.5	55.0
_055_	NOR2x1	spare_g12_nor2_0	27.0	26.1	19.0	41.7
_063_	NOR2x1	spare_g12_nor2_1	27.3	26.3	13.1	63.4
_066_	NAND2x1	spare_g13_nand2_1	59.8	26.9	39.6	32.0
_045_	NAND2x1	spare_g18_nand2_0	8.9	43.3	1.7	33.2
_044_	NAND2x1	spare_g18_nand2_1	8.9	43.9	2.2	39.9
_040_	NAND2x1	spare_g18_nand2_2	10.0	42.8	2.5	80.7
_042_	NOR2x1	spare_g18_nor2_0	10.3	43.1	2.4	35.0
_039_	NOR2x1	spare_g18_nor2_1	10.3	44.1	15.2	38.5
_049_	NOR2x1	spare_g18_nor2_2	10.0	44.4	9.5	32.0
_064_	INVx1	spare_g19_inv_0	44.2	43.3	12.0	16.4
_079_	INVx1	spare_g19_inv_1	43.0	43.9	10.4	17.4
_070_	NAND2x1	spare_g19_nand2_0	43.6	44.4	24.6	14.9
_041_	NAND2x1	spare_g19_nand2_1	44.4	43.6	35.0	17.9
_065_	NOR2x1	spare_g19_nor2_0	42.7	43.6	8.3	53.1
_068_	NOR2x1	spare_g19_nor2_1	44.0	43.1	12.1	18.2
_054_	INVx1	spare_g24_inv_0	29.4	47.7	21.5	1.2
_073_	INVx1	spare_g24_inv_1	29.5	46.6	9.7	18.7
_058_	NAND2x1	spare_g24_nand2_0	29.9	47.1	20.5	67.6
_057_	NAND2x1	spare_g24_nand2_1	29.1	47.9	23.6	67.2
_072_	NOR2x1	spare_g24_nor2_0	28.2	47.1	13.4	18.6
_043_	NOR2x1	spare_g24_nor2_1	29.8	46.8	4.2	38.8
_069_	OAI22x1	spare_g24_oai22_0	29.1	46.3	10.3	16.4
_074_	INVx1	spare_g25_inv_0	23.3	60.3	11.5	30.7
_067_	INVx1	spare_g25_inv_1	23.3	60.9	10.2	58.5
_060_	NAND2x1	spare_g25_nand2_0	24.3	61.4	27.0	53.8
_050_	NAND2x1	spare_g25_nand2_1	23.8	61.2	31.2	34.3
_051_	NOR2x1	spare_g25_nor2_0	23.7	60.1	9.4	39.1
_059_	NOR2x1	spare_g25_nor2_1	24.0	61.4	12.2	1.5
_052_	NAND2x1	spare_g35_nand2_0	22.8	78.7	27.8	1.7
_076_	NAND2x1	spare_g35_nand2_1	22.0	79.5	26.4	29.3
_071_	NOR2x1	spare_g35_nor2_0	21.1	78.7	29.7	38.7
_061_	NOR2x1	spare_g35_nor2_1	22.7	78.4	27.3	19.8
_075_	NAND2x1	spare_g36_nand2_1	18.3	93.8	24.1	18.0
u_csr.config_busy_previous	DFFHQNx1	spare_g24_dff_0	29.1	46.8	0.3	0.5
u_csr.config_done	DFFHQNx1	spare_g24_dff_1	29.1	47.4	9.0	40.1
# clock of u_csr.config_busy_previous: clknet_leaf_5__12336_, the net of u_csr.host_req$_SDFFE_PP0P_, 11.5 um from its spare
# clock of u_csr.config_done: clknet_leaf_5__12336_, the net of u_csr.host_req$_SDFFE_PP0P_, 12.1 um from its spare
