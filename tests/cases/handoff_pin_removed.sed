/^  PIN in_valid$/,/^  END in_valid$/d
