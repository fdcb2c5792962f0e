s/^\(  PIN \|  END \)upd_valid$/\1swapped_pin/
s/^\(  PIN \|  END \)hwrite$/\1upd_valid/
s/^\(  PIN \|  END \)swapped_pin$/\1hwrite/
