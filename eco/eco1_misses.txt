# Runs that fail on the released RTL with the tests patch, until a fix in the RTL patch is taken in
test=reenable  design review O6: playout sends IQ before its first realignment after an enable, and packets taken before it play as zeros after it
test=gaps      packets whose gaps on s_axis used up their lead are written and played, not dropped as late
test=trim      a packet checked in the first cycle of a trimmed offset is placed one frame early
