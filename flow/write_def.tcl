read_db $::env(VENC_ODB)
write_def $::env(VENC_DEF)
