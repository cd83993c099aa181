source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage resize

# The channel density caps steer global placement only. The legalizer stalls on partial blockages
# (minutes for a few thousand cells), so they are removed before it runs. Hard blockages (a density
# of 0, the slice's macro halos) stay.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/detail_place.odb
