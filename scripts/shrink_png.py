#!/usr/bin/env python3
# ============================================================================
# shrink_png.py: halve a layout picture into a small grey PNG
# ============================================================================
import struct
import sys
import zlib

def read_png(path):
    data=open(path,'rb').read(); pos=8; idat=b''
    while pos<len(data):
        n,t=struct.unpack('>I4s',data[pos:pos+8]); body=data[pos+8:pos+8+n]; pos+=12+n
        if t==b'IHDR': w,h,bd,ct=struct.unpack('>IIBB',body[:10])
        elif t==b'IDAT': idat+=body
    bpp={2:3,6:4,0:1}[ct]; raw=zlib.decompress(idat); stride=w*bpp; rows=[]; prev=bytearray(stride); i=0
    for _ in range(h):
        f=raw[i]; line=bytearray(raw[i+1:i+1+stride]); i+=1+stride
        for x in range(stride):
            a=line[x-bpp] if x>=bpp else 0; b=prev[x]; c=prev[x-bpp] if x>=bpp else 0
            if f==1: line[x]=(line[x]+a)&255
            elif f==2: line[x]=(line[x]+b)&255
            elif f==3: line[x]=(line[x]+((a+b)>>1))&255
            elif f==4:
                p=a+b-c; pa,pb,pc=abs(p-a),abs(p-b),abs(p-c)
                line[x]=(line[x]+(a if pa<=pb and pa<=pc else b if pb<=pc else c))&255
        rows.append(line); prev=line
    return w,h,bpp,rows
w,h,bpp,rows=read_png(sys.argv[1]); k=2; W,H=w//k,h//k; out=b''
for y in range(H):
    line=bytearray([0])
    for x in range(W):
        s=0
        for dy in range(k):
            r=rows[y*k+dy]
            for dx in range(k):
                p=(x*k+dx)*bpp; s+=sum(r[p:p+3])//3
        line.append(min(255,s//(k*k)))
    out+=bytes(line)
def chunk(t,b): return struct.pack('>I',len(b))+t+b+struct.pack('>I',zlib.crc32(t+b)&0xffffffff)
png=b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',W,H,8,0,0,0,0))+chunk(b'IDAT',zlib.compress(out,9))+chunk(b'IEND',b'')
open(sys.argv[2],'wb').write(png)
