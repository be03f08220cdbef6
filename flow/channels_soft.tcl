# The partial blockages over the macro channels steer global placement only.
# Detailed placement takes them for hard and spent over half an hour moving
# the channels' own registers out, so they turn soft before it.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        $blockage setSoft
    }
}
