# each row learns its number, so that a changed copy of cms_row acts in row 2 alone
s/^    cms_row u_row (/    cms_row #(.ROW(r)) u_row (/
