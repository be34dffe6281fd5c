# Spare cells of release 1.2 that carry the status-clear packet of release 1.3
# Columns: spare instance, its cell, its connections (pin=net, a new net starts with stat_clear_), what it computes, and the RTL signal of its output
# The last line drives the D net of u_frontend.stat_error, whose old driver is taken off it and left in place.
instance	cell	connections	function	signal
spare_07_nor2_1	NOR2x1_ASAP7_75t_L	A=_10334_ B=_10240_ Y=stat_clear_header_take	header beat taken by the decoder	state == HEADER && beat_take
spare_07_nor2_2	NOR2x1_ASAP7_75t_L	A=_00481_ B=_01635_ Y=stat_clear_last_type2	last beat with type bit 2	beat_last && beat_type[2]
spare_07_nand2_1	NAND2x1_ASAP7_75t_L	A=_01636_ B=_01634_ Y=stat_clear_type_high	type bit 3 or 1	beat_type[3] || beat_type[1]
spare_07_nand2_2	NAND2x1_ASAP7_75t_L	A=_01633_ B=stat_clear_last_type2 Y=stat_clear_last_type_low_n	not a last beat of type 4 or 6	!(beat_last && beat_type[2:0] == 3'b100)
spare_00_nor2_3	NOR2x1_ASAP7_75t_L	A=stat_clear_type_high B=stat_clear_last_type_low_n Y=stat_clear_type	one-beat status clear	beat_type == TYPE_STATUS_CLEAR && beat_last
spare_07_oai21_1	OAI21x1_ASAP7_75t_L	A1=net7292 A2=net7582 B=stat_clear_type Y=stat_clear_kept_n	no AXI error beside the clear	!(beat_type == TYPE_STATUS_CLEAR && beat_last && !axi_error)
spare_07_inv_1	INVx2_ASAP7_75t_L	A=stat_clear_kept_n Y=stat_clear_kept	clear not overridden	beat_type == TYPE_STATUS_CLEAR && beat_last && !axi_error
spare_07_aoi21_1	AOI21x1_ASAP7_75t_L	A1=stat_clear_header_take A2=stat_clear_kept B=net5948 Y=stat_clear_hold	neither reset nor clear	!(reset || status_clear && !axi_error)
spare_07_inv_2	INVx2_ASAP7_75t_L	A=stat_clear_hold Y=stat_clear_drop	reset or clear	reset || status_clear && !axi_error
spare_00_aoi21_1	AOI21x1_ASAP7_75t_L	A1=_48308_ A2=_48314_ B=stat_clear_drop Y=_09459_	next state of the flag	stat_error next state
