# -----------------------------------------------------------------------------
# picture.tcl  Layout picture of a level from its DEF
# -----------------------------------------------------------------------------

# Inputs from the environment: LEF_FILES, DEF_FILE, IMAGE_FILE, IMAGE_WIDTH
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
