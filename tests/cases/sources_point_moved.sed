# Moves the first VDD feed point of the top's sign-off configuration 90 um east (a 9 before its x).
/^sources\.VDD = /s/\["M7", \([0-9]*\)\.\([0-9]*\), /["M7", 9\1.\2, /
