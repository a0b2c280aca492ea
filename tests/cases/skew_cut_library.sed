# A Liberty file cut off after its first 3,000 lines
3000q
