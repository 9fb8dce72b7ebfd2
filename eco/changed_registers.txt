u_owner.timeout_log[*
u_owner.ecc_log[*
