# a valid port loads the next row only when every port of the partition is granted
s/(~rf_wr_valid | rf_grant_bank)/(~rf_wr_valid | {4{\&rf_grant_bank}})/
