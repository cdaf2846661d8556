read_db $::env(PLACED_ODB)
write_def $::env(VIEW_DIR)/astern_cms.def
write_verilog $::env(VIEW_DIR)/astern_cms.v
