# Check report lines

proc pass {rule message} {
  global checked
  incr checked
  puts "PASS $rule: $message"
}

proc fail {rule message} {
  global checked failures
  incr checked
  incr failures
  puts "FAIL $rule: $message"
}

proc note {rule message} {
  puts "NOTE $rule: $message"
}
