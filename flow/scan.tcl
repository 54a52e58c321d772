# scan replacement
# done ahead of the grid, because scan_replace crashes on IHP once the grid is built
set_dft_config -max_chains 8
scan_replace

# scan enable
# every scan flop's SCE takes scan_en, as it will in the stitched design, so the enable tree is timed from the
# start; SCD stays undriven until the chains are stitched
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_select [$inst findITerm SCE]
  if {$scan_select eq "NULL" || [$scan_select getNet] ne "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  $scan_select connect $scan_enable
}
