read_json shared.json
hierarchy -top miter
techmap; opt_clean
abc -g AND
techmap; opt_clean
setundef -init -zero
write_aiger -zinit shared.aig
