# the cell that drives fill_ready loses its port, so the port is left floating
s/^\(\s*\.[A-Z][A-Z0-9]*\)(fill_ready));$/\1());/
