pin,from,to
_064855_/A,_031314_,eco2_capture_counted
_064803_/B1,_031314_,eco2_capture_counted
_064867_/A2,_031314_,eco2_capture_counted
_064813_/CI,_018845_,eco2_row_lost_n
remap98575/A,_018845_,eco2_row_lost_n
_074201_/A3,_031310_,_031494_
