# Clock report without the table row of region 2
/^2 /d
