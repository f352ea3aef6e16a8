# ============================================================================
# keep_copies.tcl   register copies that synthesis must keep
# ============================================================================

# Each copy takes the D input of its original, so opt_merge would fold the
# two into one register and undo the copy. Both sides are kept, since
# opt_merge removes whichever of the pair is not. slang names each module
# after its instance (config_cdc$pilotfish_spl.u_config_cdc).
foreach wire {
  config_cdc$*/w:cfg
  config_cdc$*/w:enable_write
  config_cdc$*/w:jam
  config_cdc$*/w:jam_write
  rate_recovery$*/w:lock_lost
  rate_recovery$*/w:lock_lost_write
  mbist$*/w:bist_active
  mbist$*/w:bist_active_port
  mbist$*/w:bist_active_write
} {
  select -assert-min 1 $wire %ci1 {t:*dff*} %i
  setattr -set keep 1 $wire %ci1 {t:*dff*} %i
}
