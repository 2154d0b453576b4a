# refused: has no '# rtl:' header naming the RTL change
net status_n
