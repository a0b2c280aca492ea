# the 1.0 decision outputs without the line that ends a finished report
/^decision slack: /d
