# Registers of the tile whose next state changes
gen_lane[*].alu.operand_write$_DFF_P_
gen_lane[*].alu.execute_result[*]$_DFF_P_
