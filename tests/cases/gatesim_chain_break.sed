# A lane chain cut at one sync-header flop, whose scan input is tied low
/^ SDFHx[0-9]_ASAP7_75t_[A-Z]* \\u_buffer\.g_sync\[100\]\.stored\[0\]\$_DFF_P_ /,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
