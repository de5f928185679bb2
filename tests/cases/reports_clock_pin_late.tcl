# Four buffers put in front of the clock pin of u_xp3, off the balanced trunk
# expect: partition clock pins spread over
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin [[$block findInst u_xp3] findITerm clk]
set box [$pin getBBox]
set net [$pin getNet]
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create $block $master case_clock_delay_$stage]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_delay_$stage]
  [$buffer findITerm Y] connect $net
}
$pin disconnect
$pin connect $net
write_db $::env(CASE_OUTPUT)
