# runs a command at global level and returns what it printed; a failing command raises its
# message with the printed text, so that no check reads a half report as a whole one
proc capture_output {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}
