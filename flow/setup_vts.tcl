# Setup repair with the thresholds that the project keeps for it (SLVT, thresholds.mk)
# DONT_USE_CELLS bars them in every step. with_setup_vts frees them for the setup repair that it runs and bars them
# again after it, so that they go only onto cells of failing setup paths; design repair, hold repair, the tree,
# spare and tie cells never take them. Cells of the base list that fall under the setup-only pattern too (the
# small drives and the scan flops of that threshold) stay barred.
proc with_setup_vts {script} {
  unset_dont_use $::env(SETUP_ONLY_DONT_USE)
  set_dont_use $::env(BASE_DONT_USE_CELLS)
  set code [catch {uplevel 1 $script} result options]
  set_dont_use $::env(SETUP_ONLY_DONT_USE)
  return -options $options $result
}
