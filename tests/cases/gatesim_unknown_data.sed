# The top's client_block[1000] flop (client lane 15) with its D pin left floating
/^ [A-Za-z0-9_]* \\client_block\[1000\]\$_[A-Z0-9_]* /,/\.D(/s/\.D([^)]*)/.D(1'bz)/
