s/next_two\[i\] = (digit == 3'b011) || (digit == 3'b100);/next_two[i] = (digit == 3'b011);/
