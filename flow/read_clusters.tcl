# One buffer for each far cluster of loads on the SRAMs' read data
#
# Sourced after global placement (flow/post_global_place.tcl), ahead of the
# placement's design repair. In release 3.1 (r26-release) a coefficient
# bank's read data net reached loads up to 700 um apart: design repair put
# one sg13g2_buf_4 (place19857) on coefficient bank 3's A_DOUT[29] for all
# four, its net routed with 0.42 pF, and the near load, refine unit
# dout_word[93], saw a 0.886 ns slew and the release's worst setup slack
# (+0.026 ns at slow). Here each read data net of a coefficient bank whose
# loads fall into clusters (loads within
# SANETSCH_CLUSTER_REACH_UM, 150 um, of one another) gets a buffer for each
# cluster whose nearest load lies over SANETSCH_CLUSTER_FAR_UM (250 um) from
# the pin, placed at the cluster's middle, where the net also has a nearer
# cluster; the nearest cluster stays on the pin. Nets with one cluster are
# left to design repair. Trial t4 took the payload FIFO's read data in as
# well: the coefficient banks' paths gained up to 0.44 ns at sign-off, but
# the payload FIFO's lost up to 0.14 ns (held_data[6] +0.169 to +0.026 ns),
# so it is left out.

proc sram_read_clusters {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu [expr { [info exists ::env(SANETSCH_CLUSTER_REACH_UM)] ? $::env(SANETSCH_CLUSTER_REACH_UM) : 150 }]]
  set far [ord::microns_to_dbu [expr { [info exists ::env(SANETSCH_CLUSTER_FAR_UM)] ? $::env(SANETSCH_CLUSTER_FAR_UM) : 250 }]]
  set buffers 0
  set nets 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![[$inst getMaster] isBlock] || ![string match *coef_bank* $name] } {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net == "NULL" || [$pin getIoType] != "OUTPUT" || ![string match *_DOUT* [[$pin getMTerm] getName]]
           || [$net isDoNotTouch] } {
        continue
      }
      lassign [$pin getAvgXY] found px py
      if { !$found } {
        lassign [$inst getLocation] px py
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] != "INPUT" } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list [$iterm getName] $x $y]
      }
      # Single-link clusters
      set clusters {}
      foreach load $loads {
        set joined {}
        set rest {}
        foreach cluster $clusters {
          set near 0
          foreach other $cluster {
            if { abs([lindex $load 1] - [lindex $other 1]) + abs([lindex $load 2] - [lindex $other 2]) <= $reach } {
              set near 1
              break
            }
          }
          if { $near } {
            set joined [concat $joined $cluster]
          } else {
            lappend rest $cluster
          }
        }
        lappend rest [concat $joined [list $load]]
        set clusters $rest
      }
      if { [llength $clusters] < 2 } {
        continue
      }
      set far_clusters {}
      foreach cluster $clusters {
        set nearest {}
        foreach load $cluster {
          set distance [expr { abs([lindex $load 1] - $px) + abs([lindex $load 2] - $py) }]
          if { $nearest == {} || $distance < $nearest } {
            set nearest $distance
          }
        }
        if { $nearest > $far } {
          lappend far_clusters $cluster
        }
      }
      if { [llength $far_clusters] == 0 || [llength $far_clusters] == [llength $clusters] } {
        continue
      }
      foreach cluster $far_clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $cluster {
          set sum_x [expr { $sum_x + [lindex $load 1] }]
          set sum_y [expr { $sum_y + [lindex $load 2] }]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $cluster { get_pins [lindex $load 0] }] \
          -buffer_name read_cluster -net_name read_cluster \
          -location [list [ord::dbu_to_microns [expr { int($sum_x / [llength $cluster]) }]] \
            [ord::dbu_to_microns [expr { int($sum_y / [llength $cluster]) }]]]
        incr buffers
      }
      incr nets
    }
  }
  puts "Read data clusters: $buffers buffers on $nets SRAM read data nets"
}
sram_read_clusters
