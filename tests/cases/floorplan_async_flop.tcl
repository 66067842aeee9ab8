# fails: async_clear
# a register outside every synchronizer, cleared straight from the core reset
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_L] stray_cleared_flop]
[$flop findITerm RESETN] connect [[$block findBTerm core_rst_n] getNet]
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
