# the core reset leaves the live tags as they were
/^      live <= 64'd0;$/d
