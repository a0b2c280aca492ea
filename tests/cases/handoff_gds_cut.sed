# srp_part.gds cut off after its 2,000th newline byte, in the middle of a record
2000q
