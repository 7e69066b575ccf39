# drops the parasitics of every net of the top's return intake from a SPEF
/^\*D_NET / {
  name = $2
  if (name ~ /^\*[0-9]+$/ && name in names) name = names[name]
  skip = name ~ /u_return_intake/
}
/^\*NAME_MAP/ { in_map = 1 }
in_map && /^\*[0-9]+ / { names[$1] = $2 }
/^\*(PORTS|D_NET)/ { in_map = 0 }
!skip { print }
/^\*END/ { skip = 0 }
