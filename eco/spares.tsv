cell	set	kind	role
spare_22_nand0	22	nand	last-beat flag input, NAND of the next and the present state bit 1
spare_22_flop0	22	flop	load_last register, stores its inverse so that QN is load_last
spare_22_inv0	22	inv	rows_slot for the slot_loaded[1] set gate and the row address bit 5
spare_25_nand0	25	nand	loader busy, NAND of both inverted state bits
spare_25_inv0	25	inv	loader idle
spare_25_aoi0	25	aoi	rows_slot next state, load_slot while idle
spare_25_flop0	25	flop	rows_slot register, QN is NOT rows_slot
spare_26_oai0	26	oai	dropped kind, NOT (load_kind != KIND_DROP)
spare_26_aoi0	26	aoi	rows_kept next state, kept kind while idle
spare_26_flop0	26	flop	rows_kept register, QN is NOT rows_kept
spare_26_nor0	26	nor	rows_kept AND NOT reset, for both slot_loaded set gates
