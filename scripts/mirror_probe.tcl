# ===========================================================================
# mirror_probe.tcl : one mirroring pass on a saved placement
# ===========================================================================

read_db $::env(PROBE_DB)

if {$::env(PROBE_PASS) eq "tool"} {
  optimize_mirroring
} else {
  source flow/common/mirror.tcl
  mirror_cells
}

write_db $::env(PROBE_OUT)
