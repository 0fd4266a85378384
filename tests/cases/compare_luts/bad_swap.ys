# turns one comparison into another before the mapping
chtype -set $le t:$lt
script flow/compare_luts.ys
