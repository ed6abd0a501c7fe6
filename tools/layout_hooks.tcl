# laypnr messages that the stage checks accept, each with its reason

# STA-3793 (tied pins at a timing model): the RTL ties each bank's bank_id pins. The model can't
# tell which of its arcs such a tie holds still, so it keeps them all, and the top is timed
# pessimistically at worst.
set accepted_messages {STA-3793}
