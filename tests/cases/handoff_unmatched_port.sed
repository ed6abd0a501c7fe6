# An input delay of the top names a port that does not exist
s/\[get_ports {cmd_valid}\]$/[get_ports {cmd_valid_unknown}]/
