# ===========================================================================
# mirror_probe_stage.tcl : top tree stage, placement saved before mirroring
# ===========================================================================

# Every legal placement is saved over the last, so the file left is the one
# that the mirroring pass starts from
rename detailed_placement tool_detailed_placement
proc detailed_placement {args} {
  tool_detailed_placement {*}$args
  write_db build/ttag_top/4_2_premirror.odb
}

source flow/top/cts.tcl
