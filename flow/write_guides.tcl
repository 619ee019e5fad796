read_db $::env(BUILD)/9_grt.odb
write_guides $::env(BUILD)/9_grt.guide
