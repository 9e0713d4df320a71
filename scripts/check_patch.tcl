# A patch file read back against a patched database (flow/lib/patch.tcl)
read_db $::env(CHECK_DB)
source flow/lib/patch.tcl
if {[catch {patch_check $::env(CHECK_PATCH) $::env(CHECK_REPORT)} message]} {
  puts $message
  exit 1
}
