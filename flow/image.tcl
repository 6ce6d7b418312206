read_db $::env(MDS_DB)
write_def $::env(MDS_DEF)
