# Settings and input files of the project's checks: a missing one fails

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL setup: $path is missing or empty"
    exit 1
  }
  return $path
}
