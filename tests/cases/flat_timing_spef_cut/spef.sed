# the bank's first three nets lose their parasitics
/^\*D_NET \*[123] /,/^\*END/d
