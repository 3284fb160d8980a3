# Flow constraints: the func mode's files, in order
foreach sdc_file $::env(LMEM_SDC_FILES) {
  source $sdc_file
}
