# bank 2 is built with a four-beat write buffer, which the dispatch does not count
s/^    llc_bank u_bank2 ($/    llc_bank #(.WB_BEATS(4)) u_bank2 (/
