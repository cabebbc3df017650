# Channel 5 line of the run rate test lost from the log
/^MEASURE run rate channel 5,/d
