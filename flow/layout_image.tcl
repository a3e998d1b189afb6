foreach lef $::env(VENC_LEFS) {
  read_lef $lef
}
read_def $::env(VENC_DEF)
save_image -width 600 $::env(VENC_IMAGE)
