# Fill closes every row
#
# The filler placer keeps out of the half-density bands beside the bank pins,
# and the n-wells of those rows would then end short of the taps at the row
# ends. The bands only held room for hold buffers, so they go before fill.
set block [ord::get_db_block]
set bands 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr bands
}
utl::info FLW 916 "$bands placement bands removed before fill"
