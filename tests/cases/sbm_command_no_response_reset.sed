# Takes response_valid (cmd_rsp_valid) out of the command unit's reset
/^      ready_reg <= 1'b0;$/{
n
/^      response_valid <= 1'b0;$/d
}
