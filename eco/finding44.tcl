# Review finding 44: the march keeps a word that has not moved
#
# Release 1.3.1 changes one register, u_meas.meas_valid. The resynthesised
# RTL (build/eco/l2trk/synth/l2trk.v) gives its D as
#
#   nand2b(A_N = nor2b(A = meas_ready, B_N = meas_valid),
#          B = nand3(nor2(bist_stop, pause), out_enable, queue_count != 0))
#   = (meas_valid & ~meas_ready) | (~bist_stop & ~pause & out_enable & queued)
#
# and release 1.3's synthesis gives
#
#   base_next = bist_stop ? 0 : load ? ~pause & out_enable & queued : meas_valid
#
# with load = meas_ready | ~meas_valid. The two differ only while bist_stop
# is high, where the new next state is meas_valid & ~meas_ready, so
#
#   meas_valid_next = base_next | (meas_valid & ~meas_ready)
#
# A word held on meas_data thus stays valid through the march until
# meas_ready takes it, and none follows. The change is built on three spare
# cells of the cluster nearest the register, and base_next is kept:
#
#   held   = nor2b(A = meas_ready, B_N = meas_valid)
#   next_n = nor2(A = held, B = base_next)
#   next   = inv(A = next_n)                      into the register's D
#
# The equivalence check compares the revised netlist with the resynthesised
# RTL register by register.

set meas_valid {u_meas/meas_valid$_DFFE_PN0P_}

# Paths that the change touches: the register's next state and its port
eco_endpoint [get_pins $meas_valid/D]
eco_endpoint [get_ports meas_valid]

proc eco_patch {} {
  global meas_valid

  # Spares of the cluster nearest the register
  set cluster c01
  eco_spare spare_${cluster}_nor2b $meas_valid 300
  eco_spare spare_${cluster}_nor2 $meas_valid 300
  eco_spare spare_${cluster}_inv0 $meas_valid 300

  # base_next: the register's next state of release 1.3, taken off its D
  set base_next [eco_pin_net $meas_valid D]

  # meas_ready, after its input buffer
  eco_connect spare_${cluster}_nor2b A [eco_after_input meas_ready]

  # meas_valid, the register's own output
  eco_connect spare_${cluster}_nor2b B_N [eco_pin_net $meas_valid Q]

  # held: the port holds a word that it does not take this cycle
  set held [eco_new_net eco_meas_valid_held]
  eco_connect spare_${cluster}_nor2b Y $held
  eco_connect spare_${cluster}_nor2 A $held

  # base_next
  eco_connect spare_${cluster}_nor2 B $base_next

  # meas_valid_next, inverted, then into the register
  set next_n [eco_new_net eco_meas_valid_next_n]
  eco_connect spare_${cluster}_nor2 Y $next_n
  eco_connect spare_${cluster}_inv0 A $next_n
  set next [eco_new_net eco_meas_valid_next]
  eco_connect spare_${cluster}_inv0 Y $next
  eco_connect $meas_valid D $next
}
