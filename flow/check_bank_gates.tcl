# Bank gate check on one database, BANK_GATES_DB
source flow/bank_gates.tcl
read_db $::env(BANK_GATES_DB)
check_bank_gates [ord::get_db_block] 50.0
