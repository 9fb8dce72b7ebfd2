write_db $::env(SAVE_AS).odb
write_def $::env(SAVE_AS).def
