set passed 0
set failed 0
proc result {ok message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $message"
  } else {
    incr failed
    puts "FAIL  $message"
  }
}
