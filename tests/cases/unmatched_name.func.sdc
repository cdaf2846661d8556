source constraints/astern_cms.func.sdc
set_false_path -from [get_cells u_epoch.no_such_register*]
