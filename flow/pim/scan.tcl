# scan flops
# the flops are swapped before the power grid is built, since scan_replace stops on a
# database that already has one
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan enable and placeholder scan data
# until the chains are stitched each flop shifts its own output, which keeps the scan
# data pins driven and timed without a tie net that would pull every flop together
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  $data connect [[$inst findITerm Q] getNet]
}
