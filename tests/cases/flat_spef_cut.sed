# a partition SPEF without its first hundred nets
/^\*D_NET \*1 /,/^\*D_NET \*101 /{
/^\*D_NET \*101 /!d
}
