# drop the first row of the ungated table, with its continuation lines
/^Ungated load-enable registers$/,/^=[= ]* =[= ]*$/ {
  /^=[= ]* =[= ]*$/ {
    n
    n
    n
    :row
    $d
    N
    s/^[^\n]*\n//
    /^ /b row
  }
}
