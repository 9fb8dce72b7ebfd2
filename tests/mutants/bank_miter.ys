# GOLD
read_verilog -lib macro_boxes.v
read_verilog -sv bank_view.v gold/bir_bank.v gold/bir_bank_compare.v gold/bir_bank_cpl_fifo.v gold/bir_bank_replay.v gold/bir_bank_trackers.v gold/bir_ecc_decode.v gold/bir_ecc_encode.v gold/bir_sram_way.v 
hierarchy -top bank_view
proc; flatten; opt_clean
expose -evert t:fakeram_256x64
expose -evert t:ICGx1_ASAP7_75t_R
rename bank_view gold
design -stash gold

# GATE
read_verilog -lib macro_boxes.v
read_verilog -sv bank_view.v gate/bir_bank.v gate/bir_bank_compare.v gate/bir_bank_cpl_fifo.v gate/bir_bank_replay.v gate/bir_bank_trackers.v gate/bir_ecc_decode.v gate/bir_ecc_encode.v gate/bir_sram_way.v 
hierarchy -top bank_view
proc; flatten; opt_clean
expose -evert t:fakeram_256x64
expose -evert t:ICGx1_ASAP7_75t_R
rename bank_view gate
design -stash gate

# MITER
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
memory_map; opt -fast
techmap; opt -fast
dffunmap
opt_clean
write_json miter.json
