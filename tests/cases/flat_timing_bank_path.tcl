# The last bank's parasitics read at the bank beside it, so u_bank3 is left without any
set spef_reads [string map {u_bank3 u_bank2} $spef_reads]
