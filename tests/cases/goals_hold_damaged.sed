# the top's 1.0 hold table with the count of the bank input group gone
/^top register -> bank input /s/ 120 / - /
