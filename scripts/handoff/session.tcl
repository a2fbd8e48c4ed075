# The flow's scripts ask for four threads. The hand-off shares the machine
# with place-and-route, so every request is capped at THREADS.
proc set_thread_count {count} { ord::set_thread_count [expr {min($count, $::env(THREADS))}] }
source $::env(VIEW_SCRIPT)
