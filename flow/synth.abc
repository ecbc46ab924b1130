strash
&get -n
&nf
&put
buffer -c
upsize -c
dnsize -c
stime -p
