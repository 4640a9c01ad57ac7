# descriptor_ready's checks 1,000 ps longer, over its 504 ps budget
# expect: descriptor_ready needs
/pin("descriptor_ready")/,/^    }/ {
  /^ *values(\|^ *"/ s/\([0-9][0-9]*\.[0-9][0-9]*\)/1\1/g
}
