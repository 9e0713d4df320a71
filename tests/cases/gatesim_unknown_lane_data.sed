# The lane's cli_block[70] flop with its D pin left floating
/^ [A-Za-z0-9_]* \\u_tagger\.cli_block_n\[70\]\$_[A-Z0-9_]* /,/\.D(/s/\.D([^)]*)/.D(1'bz)/
