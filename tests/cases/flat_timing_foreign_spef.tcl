# The top's parasitics read in place of the bank's at u_bank1
dict set spef_reads u_bank1 $top_spef
